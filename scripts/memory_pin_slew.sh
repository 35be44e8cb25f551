#!/bin/bash
# Memory address and mask pin slew table
# Measures the routed top flat at both corners in the main mode and writes, for each SRAM bus that
# the kit's view limits (addr0, addr1, wmask0), the worst slew at each corner against that limit.
# It reports figures and stops with a failure only when it cannot measure them; sign-off's electrical
# check judges the limit.
set -u
cd "$(dirname "$0")/.."
check=memory_pin_slew
source scripts/flat_inputs.sh
out_dir=${1:-build/checks/memory_pin_slew}
mode=${SLEW_MODE:-func}
sram_lib=${SRAM_LIB:-build/views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8.lib}

# Check the inputs
check_inputs
read_modes
[ -n "${mode_sdc[$mode]:-}" ] || fail "signoff/$level.toml has no mode $mode"

# Read each bus's limit from the SRAM view
declare -A limit
for bus in addr0 addr1 wmask0; do
  value=$(awk -v bus="bus($bus)" '
    index($0, bus) { inside = 1 }
    inside && /max_transition/ { gsub(/[^0-9.]/, "", $3); print $3; exit }
    inside && /pin *\(/ { exit }' "$sram_lib")
  require_number "$value" "the max_transition of $bus in $sram_lib"
  limit[$bus]=$value
done

# Measure both corners
mkdir -p "$out_dir"
for corner in $corners; do
  start_session "$corner" scripts/memory_pin_slew.tcl "$corner" "$mode" "$out_dir/$corner"
done
for corner in $corners; do
  finish_session "$corner" "$out_dir/$corner"
done

# Write the table
table=$out_dir/table.txt
{
  printf '%-8s %-6s %10s %10s %6s  %s\n' bus corner "slew, ns" "limit, ns" over "worst pin"
  for bus in addr0 addr1 wmask0; do
    for corner in $corners; do
      line=$(awk -v bus="$bus" '$1 == bus' "$out_dir/$corner/results.txt")
      [ -n "$line" ] || fail "$out_dir/$corner/results.txt has no $bus"
      read -r _ slew pin <<< "$line"
      require_number "$slew" "the $bus slew at the $corner corner"
      over=$(awk -v l="${limit[$bus]}" -F'\t' -v bus="/$bus[" 'index($1, bus) && $2 > l + 0 { n++ } END { print n + 0 }' "$out_dir/$corner/pins.tsv")
      printf '%-8s %-6s %10s %10s %6s  %s\n' "$bus" "$corner" "$slew" "${limit[$bus]}" "$over" "$pin"
    done
  done
} > "$table"
cat "$table"
