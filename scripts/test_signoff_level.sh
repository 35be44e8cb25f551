#!/bin/bash
# Bad-input tests of scripts/signoff_level.sh
# A stand-in signoff on the PATH prints each verdict; the script must refuse
# every one but SIGNOFF PASS. The stand-in replaces no check of signoff.
set -u
cd "$(dirname "$0")/.."
work=build/checks/signoff_level_tests
rm -rf "$work"
mkdir -p "$work/bin"
passed=0
failed=0

# Run the script with a stand-in that prints LINE and exits with STATUS
run_with() {
  local line=$1 status=$2
  printf '#!/bin/bash\necho "%s"\nexit %s\n' "$line" "$status" > "$work/bin/signoff"
  chmod +x "$work/bin/signoff"
  PATH="$PWD/$work/bin:$PATH" bash scripts/signoff_level.sh signoff/spr_pair.toml "$work/out" > "$work/last.log" 2>&1
}

# Expect the script to refuse one verdict
expect_refused() {
  local line=$1 status=$2
  if run_with "$line" "$status"; then
    echo "test_signoff_level: FAIL, '$line' (status $status) was taken as signed off"
    failed=$((failed + 1))
  else
    echo "test_signoff_level: PASS, refused '$line' (status $status): $(tail -n 1 "$work/last.log")"
    passed=$((passed + 1))
  fi
}

expect_refused "SIGNOFF OPEN spr_pair (not signed off): 25 passed; open: electrical" 0
expect_refused "SIGNOFF FAIL spr_pair (not signed off): 0 passed; failed: rtl" 1
expect_refused "SIGNOFF PASS spr_pair" 2
expect_refused "no verdict" 0

# The one good input must pass
if run_with "SIGNOFF PASS spr_pair: 26 passed" 0; then
  echo "test_signoff_level: PASS, took 'SIGNOFF PASS' as signed off"
  passed=$((passed + 1))
else
  echo "test_signoff_level: FAIL, refused 'SIGNOFF PASS'"
  failed=$((failed + 1))
fi

echo "test_signoff_level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
