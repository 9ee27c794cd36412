#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

signoff_verdict() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" -j 8 --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

eco_function() {
  make --no-print-directory eco-sources || return 1
  signoff_verdict signoff/merestone_xbar_eco.toml build/ci/eco_function --only lock,design,bench
}

step "function checks" signoff_verdict signoff/merestone_xbar.toml build/ci/function --only lock,design,bench,mutants,coverage
step "function checks of the output-enable ECO" eco_function
step "flow to global placement" make --no-print-directory ci-flow
step "early sign-off on the placed layout" signoff_verdict signoff/merestone_xbar.toml build/ci/early --early build/flow/3_place.def
step "equivalence of the placed netlist" make --no-print-directory equivalence-placed
step "floorplan and scan targets" python3 scripts/check_floorplan.py build/flow/3_place.def

echo
for name in "${failures[@]+"${failures[@]}"}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
