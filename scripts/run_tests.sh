#!/bin/bash
# Project checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests
passed=0
failed=0

# Run one check in the background with its log
declare -A jobs
start() {
  local name=$1
  shift
  echo "tests: starting $name"
  ( "$@" > "build/tests/$name.log" 2>&1 ) &
  jobs[$name]=$!
}

# Wait for one check and count it
finish() {
  local name=$1
  if wait "${jobs[$name]}"; then
    echo "tests: PASS $name"
    passed=$((passed + 1))
  else
    echo "tests: FAIL $name (build/tests/$name.log)"
    tail -n 20 "build/tests/$name.log"
    failed=$((failed + 1))
  fi
}

# Start the sign-off checks of the sources and the partition flow side by side
start function signoff run signoff/spr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
start pair_design signoff run signoff/spr_pair.toml --only lock,design --out build/signoff/ci-pair-design
start pair_flow make --no-print-directory spr_pair-place
start four_state bash scripts/four_state.sh
start compact_equiv make --no-print-directory formal-compact
start gds_antenna_fails bash scripts/test_gds_antenna.sh
finish pair_design
finish four_state
finish compact_equiv
finish gds_antenna_fails
start compact_equiv_fails make --no-print-directory formal-compact-fail-test
finish compact_equiv_fails
finish pair_flow

# Synthesize the top, which reads the partition as a black box from its placed views
start top_synth make --no-print-directory spr_pair-views-placed spr_top-synth TOP_PAIR_VIEWS=build/spr_pair/views_placed

# Hold the placed partition to its floorplan and scan targets
start pair_floorplan make --no-print-directory spr_pair-check
finish pair_floorplan
start floorplan_check_fails make --no-print-directory spr_pair-check-test
finish floorplan_check_fails
start pair_early signoff run signoff/spr_pair.toml --early build/spr_pair/5_place.odb --out build/signoff/ci-pair-early
finish pair_early
finish top_synth
start top_early signoff run signoff/spr_top.toml -D pair_views=build/spr_pair/views_placed --early build/spr_top/1_synth.v --out build/signoff/ci-top-early
finish top_early
finish function

echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
