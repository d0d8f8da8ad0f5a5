#!/bin/sh
# builds and runs the unit benches of slice_credit and slice_sched; prints PASS only when every bench passes
set -u
cd "$(dirname "$0")/../../.."
if [ "$#" -eq 0 ]; then
  set -- tests/unit/credit/credit_tb.sv tests/unit/credit/soak_tb.sv tests/unit/sched/sched_tb.sv
fi
out=build/unit
mkdir -p "$out"
rtl="rtl/slice_credit.sv rtl/slice_credit_bank.sv rtl/slice_credit_next.sv rtl/slice_credit_req.sv rtl/slice_credit_step.sv
     rtl/slice_sched.sv rtl/slice_sched_arbiter.sv rtl/slice_sched_group.sv rtl/clock_gate.sv rtl/sram_rf64x64.sv rtl/sram_rf128x64.sv
     rtl/macro_models/fakeregfile_64x64.sv rtl/macro_models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
status=0
for bench in "$@"; do
  name=$(basename "$bench" .sv)
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" -Mdir "$out/$name" $rtl "$bench" > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    status=1
    continue
  fi
  "$out/$name/V$name" > "$out/$name.log" 2>&1
  if ! grep -qx PASS "$out/$name.log" || grep -q FAIL "$out/$name.log"; then status=1; fi
  grep -E "FAIL|PASS|errors" "$out/$name.log"
done
if [ "$status" -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit "$status"
