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
  signoff run "$config" "$@" -j "${CI_CORES:-8}" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

eco_function() {
  make --no-print-directory eco-sources || return 1
  CI_CORES=4 signoff_verdict signoff/merestone_xbar_eco.toml build/ci/eco_function --only lock,design,bench
}

# the 136.08 MHz grade's design check and bench, on its own source folder
grade_function() {
  make --no-print-directory grade-sources || return 1
  CI_CORES=4 signoff_verdict signoff/merestone_xbar_136.toml build/ci/grade_function --only lock,design,bench
}

# the ECO's bench and then the grade's run beside the release 1.0 function checks, which take the longest;
# their output is shown, and judged, once those are done
rm -f build/ci/eco_function.status build/ci/grade_function.status
( eco_function > build/ci/eco_function.out 2>&1; echo $? > build/ci/eco_function.status
  grade_function > build/ci/grade_function.out 2>&1; echo $? > build/ci/grade_function.status ) &
side_job=$!

side_result() {
  local name=$1
  wait "$side_job"
  cat "build/ci/$name.out"
  [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]
}

step "function checks" signoff_verdict signoff/merestone_xbar.toml build/ci/function --only lock,design,bench,mutants,coverage
step "function checks of the output-enable ECO" side_result eco_function
step "design check and bench of the 136.08 MHz grade" side_result grade_function
step "flow to global placement" make --no-print-directory ci-flow
step "early sign-off on the placed layout" signoff_verdict signoff/merestone_xbar.toml build/ci/early --early build/flow/3_place.def
step "equivalence of the placed netlist" make --no-print-directory equivalence-placed
step "floorplan and scan targets" python3 scripts/check_floorplan.py build/flow/3_place.def
step "flow of the 136.08 MHz grade to global placement" make --no-print-directory grade-ci-flow
step "early sign-off on the grade's placed layout" signoff_verdict signoff/merestone_xbar_136.toml build/ci/grade_early \
  --early build/grade136/flow/3_place.def
step "floorplan and scan targets of the grade" make --no-print-directory grade-check-floorplan

echo
for name in "${failures[@]+"${failures[@]}"}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
