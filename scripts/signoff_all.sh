#!/bin/bash
# Full sign-off of both levels
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks
missed=()

# Run one step and note a miss
step() {
  local name=$1
  shift
  echo "signoff_all: running $name"
  if "$@" > "build/checks/$name.log" 2>&1; then
    echo "signoff_all: PASS $name"
  else
    echo "signoff_all: MISS $name (build/checks/$name.log)"
    tail -n 15 "build/checks/$name.log"
    missed+=("$name")
  fi
}

# Build the partition to GDS and its views, then sign it off
step pair_layout make --no-print-directory spr_pair-gds spr_pair-views
step pair_signoff bash scripts/signoff_level.sh signoff/spr_pair.toml build/signoff/spr_pair
step pair_floorplan make --no-print-directory spr_pair-check PAIR_CHECK_DB=build/spr_pair/9_final.odb

# Build the top to GDS, then sign it off
# TOP_PAIR_VIEWS names the partition views that the top is built against (the partition's own by default).
top_views=${TOP_PAIR_VIEWS:-build/spr_pair/views}
step top_layout make --no-print-directory spr_top-gds TOP_PAIR_VIEWS="$top_views"
step top_signoff bash scripts/signoff_level.sh signoff/spr_top.toml build/signoff/spr_top
step top_floorplan make --no-print-directory spr_top-check TOP_CHECK_DB=build/spr_top/7_final.odb TOP_PAIR_VIEWS="$top_views"

# Run the project's own checks
step flat_timing bash scripts/flat_timing.sh build/checks/flat_timing
step clock_arrival bash scripts/clock_arrival.sh build/checks/clock_arrival
step pair_clock_arrival env LEVEL=spr_pair bash scripts/clock_arrival.sh build/checks/clock_arrival_spr_pair
step pair_hold_buffers bash scripts/hold_buffers.sh spr_pair build/spr_pair/9_final.odb
step top_hold_buffers env PARTITION_ODB=build/spr_pair/9_final.odb bash scripts/hold_buffers.sh spr_top build/spr_top/7_final.odb
step four_state bash scripts/four_state.sh
step pair_scan_shift bash scripts/scan_shift.sh spr_pair build/spr_pair/9_final.v
step top_scan_shift bash scripts/scan_shift.sh spr_top build/spr_top/7_final.v build/spr_pair/9_final.v
step pair_gds_antenna bash scripts/gds_antenna.sh build/spr_pair/9_final.gds spr_pair build/checks/gds_antenna_spr_pair
step top_gds_antenna bash scripts/gds_antenna.sh build/spr_top/7_final.gds spr_top build/checks/gds_antenna_spr_top

# Show each own check failing on a bad input
step own_checks_fail bash scripts/test_own_checks.sh
step scan_shift_fails bash scripts/test_scan_shift.sh build/spr_pair/9_final.v
step signoff_level_fails bash scripts/test_signoff_level.sh
step port_budgets_fails bash scripts/test_port_budgets.sh build/checks/port_budgets_tests
step pin_table_fails bash scripts/test_pin_table.sh
step gds_antenna_fails bash scripts/test_gds_antenna.sh

# Summarize
if [ ${#missed[@]} -eq 0 ]; then
  echo "signoff_all: every step passed"
  exit 0
fi
echo "signoff_all: ${#missed[@]} steps missed: ${missed[*]}"
exit 1
