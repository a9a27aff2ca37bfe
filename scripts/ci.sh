#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The cases must be what the model makes of them today.
cases_current() {
  rm -rf build/ci/cases
  mkdir -p build/ci
  cp -r tests/cases build/ci/cases
  python3 model/gen_cases.py > build/ci/gen_cases.log || return 1
  diff -r build/ci/cases tests/cases > build/ci/cases.diff
}

# signoff prints its verdict last; PARTIAL is the best verdict of a run with --only or --early.
signoff_partial() {
  local log=$1
  shift
  signoff run signoff/rosalind_ilp.toml "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

mkdir -p build/ci
step model_selftest python3 model/ilp_model.py selftest
step cases_current cases_current
step powerup_check make powerup-check
step powerup_check_fails make powerup-check-fails
# The function checks read no flow result, so they run beside the flow and report after it.
signoff_partial build/ci/function.log --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci \
  > /dev/null 2>&1 &
function_job=$!
function_result() {
  wait "$function_job"
  local status=$?
  cat build/ci/function.log
  return $status
}
step flow make ci-flow NUM_CORES=8
step function function_result
step early signoff_partial build/ci/early.log --early build/flow/6_scan_stitch.odb -j 8 --out build/signoff/early

summary
