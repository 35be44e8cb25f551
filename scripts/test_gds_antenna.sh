#!/bin/bash
# Bad-input tests of the layout antenna check
# Each cell of tests/gds_antenna_cases.py must pass or fail as its docstring says.
set -u
cd "$(dirname "$0")/.."
check=test_gds_antenna
work=build/checks/gds_antenna_tests
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
python=${PYTHON_EXE:-python3}
if ! "$python" tests/gds_antenna_cases.py "$work/cases.gds"; then
  echo "$check: FAIL the test layouts could not be written"
  exit 1
fi

# Expect one cell to give a summary line, and the check to end as told
expect() {
  local cell=$1 outcome=$2 line=$3
  if GDS_ANTENNA_THREADS=1 bash scripts/gds_antenna.sh "$work/cases.gds" "$cell" "$work/$cell" > "$work/$cell.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$outcome" ]; then
    echo "$check: FAIL $cell, the check gave $result, not $outcome ($work/$cell.log)"
    failed=$((failed + 1))
  elif ! grep -q -F -- "$line" "$work/$cell.log"; then
    echo "$check: FAIL $cell, no '$line' ($work/$cell.log)"
    failed=$((failed + 1))
  else
    echo "$check: PASS $cell ($result: $line)"
    passed=$((passed + 1))
  fi
}
expect bare fail "met2: 1 shapes over the limit with no diffusion joined"
expect drained pass "0 shapes over their limit"
expect drained_above fail "met2: 1 shapes over the limit with no diffusion joined"
expect drained_mid pass "0 shapes over their limit"
expect drained_long fail "met2: 0 shapes over the limit with no diffusion joined, 1 over it with diffusion joined"
expect under pass "0 shapes over their limit"
expect over fail "met2: 1 shapes over the limit with no diffusion joined"
expect short pass "0 shapes over their limit"
expect no_such_cell fail "klayout stopped"

# A missing layout fails
if bash scripts/gds_antenna.sh "$work/missing.gds" bare "$work/missing" > "$work/missing.log" 2>&1 || ! grep -q "missing.gds is missing" "$work/missing.log"; then
  echo "$check: FAIL missing layout ($work/missing.log)"
  failed=$((failed + 1))
else
  echo "$check: PASS missing layout"
  passed=$((passed + 1))
fi
echo "$check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
