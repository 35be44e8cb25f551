#!/bin/bash
# Run signoff on one level and pass only on its SIGNOFF PASS line
# signoff exits 0 when every open item stands in the pending list, so its
# exit status alone does not sign a level off.
# Usage: signoff_level.sh CONFIG OUT
set -u
config=$1
out=$2
log=$(mktemp)
signoff run "$config" --out "$out" -j 8 --record | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(grep -m 1 '^SIGNOFF ' "$log")
rm -f "$log"
if [ "$status" -ne 0 ]; then
  echo "signoff_level: signoff stopped with status $status"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "signoff_level: signoff printed no verdict"
  exit 1
fi
case "$verdict" in
  "SIGNOFF PASS"*) echo "signoff_level: signed off" ;;
  *) echo "signoff_level: not signed off: $verdict"; exit 1 ;;
esac
