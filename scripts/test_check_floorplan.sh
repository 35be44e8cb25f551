#!/bin/sh
# Floorplan check bad-input test
set -eu

database=${1:-build/spr_pair/5_place.odb}
work=build/spr_pair/tests
mkdir -p "$work"

# Route the partition to met5 in a copy of its settings
echo "test_check_floorplan: routing the partition to met5 in a copy of its settings"
sed 's/^set max_routing_layer met4$/set max_routing_layer met5/' flow/spr_pair/settings.tcl > "$work/met5_settings.tcl"
if ! grep -q '^set max_routing_layer met5$' "$work/met5_settings.tcl"; then
  echo "test_check_floorplan: FAIL, the settings no longer set max_routing_layer met4"
  exit 1
fi

# Expect the check to reject it for that reason
if python3 scripts/check_floorplan.py spr_pair "$database" "$work/met5_settings.tcl" > "$work/met5.log" 2>&1; then
  echo "test_check_floorplan: FAIL, the check passed a partition routed to met5"
  exit 1
fi
if ! grep -q 'FAIL settings: routing layers met1 to met5, target met1 to met4' "$work/met5.log"; then
  echo "test_check_floorplan: FAIL, the check failed for another reason:"
  cat "$work/met5.log"
  exit 1
fi
grep 'FAIL' "$work/met5.log"
echo "test_check_floorplan: PASS, the bad setting was rejected"
