#!/bin/bash
# Bad-input tests of the port budget check
set -u
cd "$(dirname "$0")/.."
check=test_port_budgets
work=${1:-build/checks/port_budgets_tests}
measured=${MEASURED:-$work/measured}
rm -rf "$work/pages" "$work/logs"
mkdir -p "$work/pages" "$work/logs"
passed=0
failed=0

# Measure the databases once
# The budget cases below judge this one measurement without running sta again.
if [ ! -s "$measured/inputs.json" ]; then
  echo "$check: measuring the flat timing into $measured"
  python3 scripts/port_budgets.py "bad-input test" --out "$measured" > "$work/logs/measure.log" 2>&1
  if [ ! -s "$measured/inputs.json" ]; then
    tail -n 5 "$work/logs/measure.log"
    echo "$check: FAIL, the measurement did not finish ($work/logs/measure.log)"
    exit 1
  fi
fi
echo "$check: judging the measurement in $measured"

# Write a budget page from the project's own
# Every budget is first set so wide that it holds, then one row and column can be set to a figure of its own.
budget_page() {
  python3 - "$@" << 'EOF'
import re
import sys

source, target, group, column, figure = sys.argv[1:6]
lines = open(source).read().splitlines()
start = next(index for index, line in enumerate(lines) if line.strip() == "Budgets") + 2
borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index])][:3]
spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
wide = {3: "1000", 4: "-99", 5: "1000"}
for index in range(borders[1] + 1, borders[2]):
    line = lines[index].ljust(spans[-1][1])
    for column_index, figure_text in wide.items():
        if group and line.startswith(group) and column_index == int(column):
            figure_text = figure
        begin = spans[column_index][0]
        end = spans[column_index + 1][0] if column_index + 1 < len(spans) else len(line)
        direction = line[begin:end].split()[0]
        line = line[:begin] + f"{direction} {figure_text}".ljust(end - begin) + line[end:]
    for column_index, (begin, end) in enumerate(spans[:-1]):
        if line[end:spans[column_index + 1][0]].strip():
            sys.exit(f"budget_page: a figure is too wide for its column in '{line}'")
    lines[index] = line.rstrip()
open(target, "w").write("\n".join(lines) + "\n")
EOF
}

# Run the check on one page
judge() {
  local name=$1
  shift
  python3 scripts/port_budgets.py "bad-input test $name" --measured "$measured" \
    --table "$work/pages/$name.table.rst" "$@" > "$work/logs/$name.log" 2>&1
}

# Expect the check to pass
expect_pass() {
  local name=$1
  shift
  echo "$check: running $name"
  if judge "$name" "$@"; then
    tail -n 1 "$work/logs/$name.log"
    echo "$check: PASS $name"
    passed=$((passed + 1))
  else
    grep -m 3 -E "FAIL|breaks|does not time" "$work/logs/$name.log"
    echo "$check: FAIL $name, the check failed ($work/logs/$name.log)"
    failed=$((failed + 1))
  fi
}

# Expect the check to fail for one reason
expect_failure() {
  local name=$1 reason=$2
  shift 2
  echo "$check: running $name"
  if judge "$name" "$@"; then
    echo "$check: FAIL $name, the check passed ($work/logs/$name.log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$reason" "$work/logs/$name.log"; then
    echo "$check: FAIL $name, the check failed without '$reason' ($work/logs/$name.log)"
    tail -n 5 "$work/logs/$name.log"
    failed=$((failed + 1))
  else
    grep -m 1 -- "$reason" "$work/logs/$name.log"
    echo "$check: PASS $name"
    passed=$((passed + 1))
  fi
}

# Expect every break to name one group and check
expect_only() {
  local name=$1 reason=$2
  local all named
  all=$(grep -c -E "(breaks|does not time) the" "$work/logs/$name.log")
  named=$(grep -c -- "$reason" "$work/logs/$name.log")
  if [ "$all" -eq "$named" ]; then
    echo "$check: PASS ${name}_only, all $all breaks are '$reason'"
    passed=$((passed + 1))
  else
    echo "$check: FAIL ${name}_only, $all breaks but only $named of them are '$reason'"
    failed=$((failed + 1))
  fi
}

# Judge wide and tightened budgets
budget_page doc/budgets.rst "$work/pages/wide.rst" "" 0 0
expect_pass wide_budgets --budgets "$work/pages/wide.rst"
budget_page doc/budgets.rst "$work/pages/point_setup.rst" '``point``' 3 -50
expect_failure point_setup "breaks the setup budget of \`\`point\`\`" --budgets "$work/pages/point_setup.rst"
expect_only point_setup "breaks the setup budget of \`\`point\`\`"
budget_page doc/budgets.rst "$work/pages/window_hold.rst" '``window``' 4 100
expect_failure window_hold "breaks the hold budget of \`\`window\`\`" --budgets "$work/pages/window_hold.rst"
expect_only window_hold "breaks the hold budget of \`\`window\`\`"

# Break the budget page
printf 'Partition port budgets\n======================\n\nNo table.\n' > "$work/pages/no_table.rst"
expect_failure no_table "no Budgets section" --budgets "$work/pages/no_table.rst"
sed 's/``lane_axial``/``lane_axail``/' "$work/pages/wide.rst" > "$work/pages/unknown_port.rst"
expect_failure unknown_port "\`\`lane_axail\`\` matches no port" --budgets "$work/pages/unknown_port.rst"
grep -v '^``ring_out``' "$work/pages/wide.rst" > "$work/pages/no_ring_out.rst"
expect_failure missing_row "ring_out have no budget row" --budgets "$work/pages/no_ring_out.rst"
printf 'Partition port budgets\n======================\n' > "$work/pages/no_markers.rst"
expect_failure no_markers "needs exactly one pair of generated markers" --budgets "$work/pages/wide.rst" \
  --doc "$work/pages/no_markers.rst"

# Break the inputs
echo "$check: running missing_netlist"
if env PARTITION_NETLIST="$work/missing.v" python3 scripts/port_budgets.py "bad-input test" \
  --out "$work/missing" > "$work/logs/missing_netlist.log" 2>&1; then
  echo "$check: FAIL missing_netlist, the check passed"
  failed=$((failed + 1))
elif grep -q "netlist $work/missing.v is missing" "$work/logs/missing_netlist.log"; then
  grep -m 1 "is missing" "$work/logs/missing_netlist.log"
  echo "$check: PASS missing_netlist"
  passed=$((passed + 1))
else
  tail -n 5 "$work/logs/missing_netlist.log"
  echo "$check: FAIL missing_netlist, the check failed for another reason"
  failed=$((failed + 1))
fi

echo "$check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
