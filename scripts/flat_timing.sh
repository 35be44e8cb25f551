#!/bin/bash
# Flat timing across the hierarchy
set -u
cd "$(dirname "$0")/.."
check=flat_timing
source scripts/flat_inputs.sh
out_dir=${1:-build/checks/flat_timing}
min_slack=${MIN_SLACK:-0.0}
require_number "$min_slack" "MIN_SLACK"

# Check the inputs
echo "$check: $level from $top_netlist and $top_spef"
if [ "$partition_copies" -gt 0 ]; then
  echo "$check: $partition_copies copies of $partition from $partition_netlist and $partition_spef"
fi
check_inputs
read_modes
echo "$check: modes$mode_names, corners $corners"

# Time every mode and corner
mkdir -p "$out_dir"
for mode in $mode_names; do
  for corner in $corners; do
    start_session "$mode-$corner" scripts/flat_timing.tcl "$corner" "$mode" "$out_dir/$mode-$corner"
  done
done
for mode in $mode_names; do
  for corner in $corners; do
    finish_session "$mode-$corner" "$out_dir/$mode-$corner"
  done
done

# Write the summary table
summary=$out_dir/summary.txt
missed=0
{
  echo "Flat timing of $level, limit $min_slack ns on setup and hold slack"
  echo "Netlists: $top_netlist$([ "$partition_copies" -gt 0 ] && echo ", $partition_netlist")"
  echo "Parasitics: $top_spef$([ "$partition_copies" -gt 0 ] && echo ", $partition_spef in each of $partition_copies copies")"
  echo
  printf '%-6s %-5s %10s %12s %10s %12s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" result
} > "$summary"
for mode in $mode_names; do
  for corner in $corners; do
    dir=$out_dir/$mode-$corner
    read_result setup_wns "$dir" setup_wns
    read_result setup_tns "$dir" setup_tns
    read_result hold_wns "$dir" hold_wns
    read_result hold_tns "$dir" hold_tns
    verdict=PASS
    if ! holds "$setup_wns" ">=" "$min_slack" || ! holds "$hold_wns" ">=" "$min_slack"; then
      verdict=FAIL
      missed=$((missed + 1))
    fi
    printf '%-6s %-5s %10s %12s %10s %12s  %s\n' "$mode" "$corner" \
      "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$verdict" >> "$summary"
  done
done
cat "$summary"
echo "$check: worst paths in $out_dir/*/setup_paths.rpt and hold_paths.rpt"

if [ "$missed" -gt 0 ]; then
  echo "$check: FAIL, $missed of the mode and corner runs have slack under $min_slack ns"
  exit 1
fi
echo "$check: PASS, setup and hold slack at least $min_slack ns in every mode at both corners"
