#!/bin/bash
# Layout antenna check of one level, read flat from its GDS across macro edges
# usage: scripts/gds_antenna.sh GDS CELL OUT_DIR
# Runs scripts/gds_antenna.drc and fails when any metal piece is over its
# limit, or when the run or its summary is missing or cannot be read.
set -u
cd "$(dirname "$0")/.."
check=gds_antenna
gds=${1:-}
cell=${2:-}
out_dir=${3:-}
threads=${GDS_ANTENNA_THREADS:-4}

fail() {
  echo "$check: FAIL $*"
  exit 1
}

[ -n "$gds" ] && [ -n "$cell" ] && [ -n "$out_dir" ] || fail "usage: scripts/gds_antenna.sh GDS CELL OUT_DIR"
[ -f "$gds" ] || fail "$gds is missing"
command -v klayout > /dev/null || fail "klayout is not on the path"
rm -rf "$out_dir"
mkdir -p "$out_dir"
summary=$out_dir/summary.txt

# Run the deck
echo "$check: reading $gds, cell $cell, on $threads threads"
if ! klayout -b -r scripts/gds_antenna.drc -rd input="$gds" -rd topcell="$cell" -rd report="$out_dir/antenna.lyrdb" \
    -rd summary="$summary" -rd threads="$threads" > "$out_dir/klayout.log" 2>&1; then
  tail -n 5 "$out_dir/klayout.log"
  fail "klayout stopped ($out_dir/klayout.log)"
fi
[ -f "$summary" ] || fail "klayout wrote no summary ($out_dir/klayout.log)"
cat "$summary"

# Read the summary: five metals and a total, nothing else
layers=$(grep -c -E '^gds_antenna: met[1-5]: [0-9]+ shapes over the limit with no diffusion joined' "$summary")
[ "$layers" -eq 5 ] || fail "$summary gives $layers of the 5 metals"
unread=$(grep -v -E '^gds_antenna: (met[1-5]: |[0-9]+ shapes over their limit$|.* cell )' "$summary" | head -n 1)
[ -z "$unread" ] || fail "unread line in $summary: $unread"
total=$(sed -n -E 's/^gds_antenna: ([0-9]+) shapes over their limit$/\1/p' "$summary")
[ -n "$total" ] || fail "$summary gives no total"
[ "$total" -eq 0 ] || fail "$total metal shapes over their antenna limit in $gds ($out_dir/antenna.lyrdb)"
echo "$check: PASS no metal piece of $cell over its antenna limit"
