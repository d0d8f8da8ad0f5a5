#!/usr/bin/env bash
# builds and runs each unit bench of the hub; exits non-zero unless every bench prints PASS
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit_top
mkdir -p "$build"
rtl="rtl/sync_bit.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/cdc_fifo.sv rtl/strip_stage.sv rtl/strip_lane.sv
     rtl/strip_delay.sv rtl/strip_register.sv rtl/strip_config.sv rtl/strip_status.sv rtl/hub_register.sv rtl/hub_ahb.sv rtl/hub_regs.sv
     rtl/grant_cdc.sv rtl/grant_steer.sv rtl/req_cdc.sv rtl/req_merge.sv rtl/lapse_timebase.sv rtl/reset_sync.sv"
benches=${*:-cdc_fifo_tb hub_ahb_tb grant_steer_tb req_merge_tb}
failed=0

for bench in $benches; do
  log="$build/$bench.log"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      --Mdir "$build/$bench" $rtl "tests/unit/top/$bench.sv" > "$log" 2>&1; then
    echo "$bench: FAIL (build, see $log)"
    failed=1
    continue
  fi
  "$build/$bench/V$bench" >> "$log" 2>&1
  if grep -q "^PASS$" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "$bench: PASS"
  else
    echo "$bench: FAIL (see $log)"
    failed=1
  fi
done

exit "$failed"
