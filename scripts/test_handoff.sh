#!/bin/bash
# Bad-input tests of the hand-off read-back checks
set -u
cd "$(dirname "$0")/.."
check=test_handoff
handoff=${1:-build/handoff}
work=$handoff/checks/tests
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
corner=ss_100C_1v60
top=$handoff/spr_top
cell_lib=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
sram_lib=${HANDOFF_SRAM_DIR:-build/views}/sky130_sram_2kbyte_1rw1r_32x512_8.lib
flat=$handoff/checks/model_$corner/flat.txt

# Require the hand-off files that the tests spoil
for file in "$top/spr_top_$corner.lib" "$top/spr_top.lef" "$top/spr_top.func.sdc" "$top/spr_top.v" \
  "$handoff/spr_pair/spr_pair_$corner.lib" "$handoff/work/outline.txt" "$flat" "$cell_lib" "$sram_lib"; do
  if [ ! -s "$file" ]; then
    echo "$check: FAIL, $file is missing or empty"
    exit 1
  fi
done

# Expect one check to fail with its reason
expect_failure() {
  local name=$1 reason=$2
  shift 2
  echo "$check: running $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$check: FAIL $name, the check passed ($work/$name.log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    echo "$check: FAIL $name, the check failed without '$reason' ($work/$name.log)"
    tail -n 5 "$work/$name.log"
    failed=$((failed + 1))
  else
    grep -m 1 -- "$reason" "$work/$name.log"
    echo "$check: PASS $name"
    passed=$((passed + 1))
  fi
}

# Expect one check to pass
expect_pass() {
  local name=$1
  shift
  echo "$check: running $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$check: PASS $name"
    passed=$((passed + 1))
  else
    echo "$check: FAIL $name, the check failed on a good input ($work/$name.log)"
    tail -n 5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Spoil the top's views
head -c 20000 "$top/spr_top_$corner.lib" > "$work/cut.lib"
awk '/^  PIN clu_first$/ { skip = 1 } !skip { print } /^  END clu_first$/ { skip = 0 }' "$top/spr_top.lef" > "$work/pinless.lef"
grep -q 'PIN clu_first' "$work/pinless.lef" && echo "$check: FAIL, clu_first is still in $work/pinless.lef" && exit 1
awk '$1 == "spr_top" { $2 = $2 + 10 } { print }' "$handoff/work/outline.txt" > "$work/outline.txt"
{ cat "$top/spr_top.func.sdc"; echo 'set_input_delay 1.0 -clock clk [get_ports {clu_slot[999]}]'; } > "$work/unknown.sdc"

# Shift one port's flat slack and spoil the slack files
awk '$1 == "port" && $2 == "clu_first" { $3 = $3 + 0.2 } { print }' "$flat" > "$work/shifted.txt"
grep -v '^complete' "$flat" > "$work/incomplete.txt"
awk '$1 == "port" && $2 == "clu_first" { $3 = "slack" } { print }' "$flat" > "$work/unparsed.txt"

# Run each check on a bad input
expect_failure missing_level "missing input $work/no_top/7_final.odb" \
  env HANDOFF_TOP_DIR="$work/no_top" bash scripts/handoff.sh "$work/no_handoff"
expect_failure missing_table "missing input $work/no_doc/clock_arrival.rst, the clock-arrival table" \
  env HANDOFF_DOC_DIR="$work/no_doc" bash scripts/handoff.sh "$work/no_handoff"
expect_failure model_cut "syntax error" \
  env HANDOFF_LEVEL=spr_top HANDOFF_LIBS="$work/cut.lib" sta -no_splash -exit scripts/handoff_read.tcl
expect_failure abstract_pins "the abstract and the models differ in pins" \
  env HANDOFF_LEVEL=spr_top HANDOFF_LIBS="$top/spr_top_$corner.lib" HANDOFF_LEF="$work/pinless.lef" \
  HANDOFF_OUTLINE="$handoff/work/outline.txt" openroad -no_splash -exit -threads 2 scripts/handoff_read.tcl
expect_failure abstract_outline "the abstract is 4" \
  env HANDOFF_LEVEL=spr_top HANDOFF_LIBS="$top/spr_top_$corner.lib" HANDOFF_LEF="$top/spr_top.lef" \
  HANDOFF_OUTLINE="$work/outline.txt" openroad -no_splash -exit -threads 2 scripts/handoff_read.tcl
expect_failure constraints_unknown_port "clu_slot\[999\]' not found" \
  env HANDOFF_LEVEL=spr_top HANDOFF_LIBS="$cell_lib $sram_lib $handoff/spr_pair/spr_pair_$corner.lib" HANDOFF_NETLIST="$top/spr_top.v" \
  HANDOFF_SDC="$work/unknown.sdc" sta -no_splash -exit scripts/handoff_sdc.tcl
expect_pass compare_same \
  python3 scripts/handoff_compare.py --corner "$corner" --flat "$flat" --model "$flat" --report "$work/same.txt"
expect_failure compare_shifted "clu_first setup: model -0.2000 ns from flat" \
  python3 scripts/handoff_compare.py --corner "$corner" --flat "$work/shifted.txt" --model "$flat" --report "$work/shifted_report.txt"
expect_failure compare_incomplete "is not complete" \
  python3 scripts/handoff_compare.py --corner "$corner" --flat "$work/incomplete.txt" --model "$flat" --report "$work/incomplete_report.txt"
expect_failure compare_unparsed "'slack' is no slack" \
  python3 scripts/handoff_compare.py --corner "$corner" --flat "$work/unparsed.txt" --model "$flat" --report "$work/unparsed_report.txt"

echo "$check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
