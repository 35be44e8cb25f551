#!/bin/sh
# Stage input stamp
set -eu

# Take the stamp path and the inputs
stamp=$1
shift

# Hash every input by content
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: $input is missing" >&2
    exit 1
  fi
done
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only on a change
# Make compares dates, so a stamp that keeps its date holds back a stage whose inputs were only touched.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
echo "stamp: $(basename "$stamp") changed"
