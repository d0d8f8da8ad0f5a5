#!/usr/bin/env bash
# every step runs even after a failure, so one landing shows every miss
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ci step: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step passed: $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step FAILED: $name"
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run -j "$threads" --out "$out" "$@" | tail -n 40
  local status=${PIPESTATUS[0]}
  return "$status"
}

step "reference model" python3 -m pytest -q tests/model
step "free-word unit bench" tests/unit/bufmgr/run.sh free
# each proof must also fail, with a counterexample, on its bad input
mutant_proofs() {
  python3 tests/proof/prove_mutants.py arbiter || return 1
  python3 tests/proof/prove_mutants.py stream || return 1
  python3 tests/proof/prove_mutants.py event || return 1
  python3 tests/proof/prove_mutants.py phase || return 1
  python3 tests/proof/prove_mutants.py block || return 1
  python3 tests/proof/prove_mutants.py credit || return 1
  python3 tests/proof/prove_mutants.py wdata || return 1
  # a trace from the initial state: Yosys sat reports "model found", SymbiYosys "counterexample trace:" or
  # "counterexample trace [basecase]:", and a failed induction step alone does not count
  for proof in arbiter stream event phase block credit wdata; do
    if python3 tests/proof/prove_mutants.py "$proof" --bad; then
      return 1
    fi
    grep -qE "model found|counterexample trace( \[basecase\])?:" "build/proof/${proof}_bad/proof.log" || return 1
  done
}

step "lock" signoff lock
step "equivalent mutant proofs" mutant_proofs
step "function voq_top" signoff_step build/signoff/ci_function_voq_top signoff/voq_top.toml --only lock,design,bench,mutants,coverage
step "function voq_slice" signoff_step build/signoff/ci_function_voq_slice signoff/voq_slice.toml --only lock,design,bench
step "flow voq_slice to global placement" make ci-flow THREADS="$threads"
step "withdrawn shape" make check-withdrawn THREADS="$threads"
step "floorplan and scan targets" make check-floorplan THREADS="$threads"
step "early voq_slice" make early-voq_slice THREADS="$threads"
step "early voq_top" make early-voq_top THREADS="$threads"

for name in "${failures[@]}"; do
  echo "ci: failed step: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
