#!/bin/sh
# builds and runs the benches of slice_classify, slice_bufmgr, slice_hdrq, slice_tx and voq_slice, or those named
# (classify free path hdrq tx slice); exits 1 unless each prints PASS
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit"
rtl="$root/rtl"
models="$rtl/macro_models/*.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/sram_*.sv $rtl/clock_gate.sv"
mkdir -p "$out"
status=0
wanted=" $* "
ran=0

run() {
  name=$1
  shift
  if [ "$wanted" != "  " ] && [ "${wanted#* $name }" = "$wanted" ]; then
    return
  fi
  ran=$((ran + 1))
  log="$out/$name.log"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "${name}_tb" --Mdir "$out/$name" -o "${name}_tb" "$@" > "$log" 2>&1; then
    echo "FAIL $name (build, see $log)"
    status=1
    return
  fi
  "$out/$name/${name}_tb" >> "$log" 2>&1
  if grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
    grep '^FAIL' "$log" | head -5
    echo "FAIL $name (see $log)"
    status=1
  else
    echo "PASS $name"
  fi
}

run classify "$root/tests/unit/classify/classify_tb.sv" "$rtl/slice_classify.sv"
run free "$root/tests/unit/bufmgr/free_tb.sv" "$rtl/slice_bufmgr_free.sv"
run path "$root/tests/unit/bufmgr/path_tb.sv" "$rtl/slice_classify.sv" "$rtl"/slice_bufmgr*.sv \
  "$rtl/slice_hdrq.sv" "$rtl/slice_tx.sv" $models
run hdrq "$root/tests/unit/hdrq/hdrq_tb.sv" "$rtl/slice_hdrq.sv" $models
run tx "$root/tests/unit/tx/tx_tb.sv" "$rtl/slice_tx.sv"
run slice "$root/tests/unit/slice/slice_tb.sv" "$rtl/voq_pkg.sv" "$rtl/voq_slice.sv" "$rtl"/slice_*.sv $models

if [ "$ran" -eq 0 ]; then
  echo "FAIL no bench is named$wanted"
  status=1
fi
exit $status
