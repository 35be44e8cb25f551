#!/bin/bash
# Hold buffer share of the standard-cell area
set -u
cd "$(dirname "$0")/.."
check=hold_buffers
partition=spr_pair
limit=${HOLD_LIMIT_PCT:-8.0}
partition_db=${PARTITION_ODB:-}

fail() {
  echo "$check: FAIL, $*" >&2
  exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 LEVEL ODB [OUT_DIR]" >&2
  exit 2
fi
level=$1
database=$2
out_dir=${3:-build/checks/hold_buffers}/$level
[[ "$limit" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "HOLD_LIMIT_PCT is not a number: '$limit'"
command -v openroad > /dev/null || fail "openroad is not installed"
mkdir -p "$out_dir"

# Measure one database
measure() {
  local name=$1 db=$2 results=$out_dir/$1.txt status=0
  [ -s "$db" ] || fail "the $name database $db is missing or empty"
  echo "$check: reading $db"
  rm -f "$results"
  LEVEL=$name PARTITION=$partition HOLD_DB=$db HOLD_RESULTS=$results \
    timeout 1800 openroad -no_splash -exit -threads 1 scripts/hold_buffers.tcl > "$out_dir/$name.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    tail -n 5 "$out_dir/$name.log" >&2
    fail "openroad stopped with status $status on $db ($out_dir/$name.log)"
  fi
  grep -qx 'complete 1' "$results" 2>/dev/null || fail "no complete results for $db ($results)"
}

# Read one figure of a measured database
figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2; found = 1 } END { exit !found }' "$out_dir/$1.txt") ||
    fail "$out_dir/$1.txt has no $2"
  [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$2 of $1 is not a number: '$value'"
  printf -v "$3" '%s' "$value"
}

# Measure the level
measure "$level" "$database"
figure "$level" hold_count hold_count
figure "$level" hold_area hold_area
figure "$level" cell_count cell_count
figure "$level" cell_area cell_area
figure "$level" hold_percent hold_percent
summary=$out_dir/summary.txt
{
  echo "Hold buffers of $level in $database, limit under $limit% of the standard-cell area"
  echo "Hold buffers are the instances named hold<number>, which repair_timing -hold inserts."
  echo "The total leaves out macros, fill, decap and taps. Antenna diodes, clock buffers and tie cells count."
  echo
  printf '%-26s %8s %14s\n' kind count "area um2"
  printf '%-26s %8s %14s\n' "hold buffers" "$hold_count" "$hold_area"
  printf '%-26s %8s %14s\n' "standard cells in total" "$cell_count" "$cell_area"
  for kind in macro fill decap tap; do
    figure "$level" ${kind}_count count
    figure "$level" ${kind}_area area
    printf '%-26s %8s %14s\n' "left out: $kind" "$count" "$area"
  done
  echo
  awk '$1 == "hold_master" { printf "hold buffer cell %s: %s\n", $2, $3 }' "$out_dir/$level.txt"
  if [ "$hold_count" -eq 0 ]; then
    echo "No instance is named hold<number>, so either no hold repair ran or the repair names its buffers otherwise."
  fi
  echo
  echo "$level: hold buffers are $hold_percent% of the standard-cell area"
} > "$summary"
missed=0
awk -v a="$hold_percent" -v b="$limit" 'BEGIN { exit !(a + 0 < b + 0) }' || missed=1

# Add the partition copies
if [ -n "$partition_db" ]; then
  [ "$level" != "$partition" ] || fail "PARTITION_ODB is for a level that holds copies of $partition"
  measure "$partition" "$partition_db"
  figure "$level" copies copies
  [ "$copies" -gt 0 ] || fail "$level holds no copy of $partition"
  figure "$partition" hold_area partition_hold
  figure "$partition" cell_area partition_cells
  figure "$partition" hold_percent partition_percent
  chip_percent=$(awk -v h="$hold_area" -v c="$cell_area" -v n="$copies" -v ph="$partition_hold" -v pc="$partition_cells" \
    'BEGIN { printf "%.4f", 100 * (h + n * ph) / (c + n * pc) }')
  {
    echo "$partition: hold buffers are $partition_percent% of the standard-cell area ($partition_db)"
    echo "$level with $copies copies of $partition: hold buffers are $chip_percent% of the standard-cell area"
  } >> "$summary"
  awk -v a="$partition_percent" -v b="$limit" 'BEGIN { exit !(a + 0 < b + 0) }' || missed=1
  awk -v a="$chip_percent" -v b="$limit" 'BEGIN { exit !(a + 0 < b + 0) }' || missed=1
fi
cat "$summary"

if [ "$missed" -ne 0 ]; then
  echo "$check: FAIL, hold buffers are not under $limit% of the standard-cell area"
  exit 1
fi
echo "$check: PASS, hold buffers are under $limit% of the standard-cell area"
