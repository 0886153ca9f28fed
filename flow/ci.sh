#!/bin/bash
# Continuous integration: function at both levels, the four-state run and the own checks' tests that
# need no layout of the project's, the partition's flow to placement with its checks, and the early
# sign-off of every level.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

# A signoff run passes here when its verdict is PARTIAL: every check it ran passed.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local code=$?
  tail -n 30 "$log"
  [ $code -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

function_checks=lock,design,bench,mutants,coverage
signoff_step build/ci/function_dim.out signoff/mlse_dim.toml --only $function_checks \
  --out build/signoff/ci_function_dim -j 3 &
dim_function=$!
signoff_step build/ci/function_top.out signoff/mlse_top.toml --only $function_checks \
  --out build/signoff/ci_function_top -j 3 &
top_function=$!

step model python3 -m pytest -q model
step four_state make check-xstate
step four_state_selftest tests/checks/test_four_state.sh
step vt_share_selftest python3 tests/checks/test_vt_share.py
step pll_layers_selftest "${PYTHON_EXE:-python3}" tests/checks/test_pll_layers.py
step dim_place make dim-place THREADS=6
step dim_flow_checks python3 flow/check_flow.py --level dim --odb build/dim/place.odb \
  --sdc constraints/mlse_dim.sdc
step dim_floorplan python3 flow/check_floorplan.py --report build/dim/reports/floorplan_check.rpt
step dim_early signoff_step build/ci/early_dim.out signoff/mlse_dim.toml --early build/dim/place.odb \
  --out build/signoff/ci_early_dim -j 4
step dim_abstract make dim-abstract-place THREADS=4
step top_synth make top-synth THREADS=4
step top_early signoff_step build/ci/early_top.out signoff/mlse_top.toml --early build/top/synth.v \
  --out build/signoff/ci_early_top -j 4 -D dim_views=abstract_place

step function_dim wait $dim_function
step function_top wait $top_function

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
