#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# file list, bench and plusargs come from the design file; runs given here replace its plusargs
design=designs/voq_top.json
build=build/bench/voq_top
mkdir -p "$build"

mapfile -t sources < <(python3 - "$design" <<'PY'
import glob, json, sys
design = json.load(open(sys.argv[1]))
patterns = design["files"] + ["rtl/macro_models/*.sv", "tb/cells/*.sv"] + design["bench"]["files"]
seen = []
for pattern in patterns:
    for path in sorted(glob.glob(pattern)):
        if path not in seen:
            seen.append(path)
print("\n".join(seen))
PY
)
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design")
period=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
fi

# the build is kept while no source is newer than the binary
binary="$build/obj/$top"
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" "$0" -newer "$binary" 2>/dev/null)" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -j 2 --build-jobs 2 -Mdir "$build/obj" -o "$top" \
    "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
  touch "$binary"
fi

failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  # shellcheck disable=SC2086
  "$binary" $run "+period_ns=$period" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  grep -E '^FIGURE ' "$log" || true
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: ${verdict:-no verdict, see $log}"
    failed=$((failed + 1))
  fi
done
echo "runs took $(echo "$(date +%s.%N) - $start" | bc) s"
exit "$failed"
