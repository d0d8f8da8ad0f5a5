#!/bin/sh
exec "$(dirname "$0")/../credit/run.sh" tests/unit/sched/sched_tb.sv
