#!/usr/bin/env bash
# each step is run, its verdict counted, and the run fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${SIGNOFF_JOBS:-8}
log=build/ci
mkdir -p $log
passed=0
failed=0

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > $log/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -20 $log/$name.log
  fi
}


# model and generated cases
step model_cases python3 model/gen_cases.py --check
step model_tests python3 -m pytest -q -p no:cacheprovider tests/unit/test_model.py

# unit benches
step lane_units tests/unit/lane/run.sh
step top_units tests/unit/top/run.sh

# function sign-off at both levels
step spe_function signoff run signoff/spe.toml -j $threads --only lock,design,bench,coverage,mutants --out build/ci/signoff_spe
step lane_function signoff run signoff/lane.toml -j $threads --only lock,design,bench,coverage,mutants --out build/ci/signoff_lane

# own checks on the RTL
step four_state scripts/check_four_state.sh
step array tests/array/run.sh

# the lane through placement, floorplan and scan targets, early sign-off at both levels
step flow scripts/ci_flow.sh

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
