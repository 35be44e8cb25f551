#!/bin/bash
# Compaction equivalence proofs
set -u
cd "$(dirname "$0")/.."

# A broken network must end in a counterexample instead of a proof
expect=pass
if [ "${1:-}" = "--expect-fail" ]; then
  expect=fail
fi

out=build/formal/compact
rm -rf "$out"
mkdir -p "$out"
compact=rtl/spr_slot_compact.sv

# Break the network for the failure test
# Closing the gaps with the highest shift bit first lets members meet.
if [ "$expect" = fail ]; then
  compact=$out/spr_slot_compact_bad.sv
  sed 's/stage_gap\[s\]\[\(p[^]]*\)\]\[s\]/stage_gap[s][\1][STAGES-1-s]/g' rtl/spr_slot_compact.sv > "$compact"
  if cmp -s "$compact" rtl/spr_slot_compact.sv; then
    echo "compact: FAIL, the failure test's edit does not apply"
    exit 1
  fi
fi

# Prove each list's two networks against the gather of the RTL freeze
# The widths are the router list's: axial width and local position, stereo slot number and position.
sources="rtl/spr_pkg.sv formal/reference/spr_slot_select.sv formal/reference/spr_slot_gather.sv"
passed=0
failed=0
for setting in "axial 6 12" "stereo 8 15"; do
  set -- $setting
  name=$1
  start=$SECONDS
  echo "compact: $name: building the miter (entries $2, data $3)"
  if ! yosys -ql "$out/$name.yosys.log" -p "
      read_slang --top compact_miter -G ENTRIES=$2 -G DATA_W=$3 $sources $compact formal/compact_miter.sv
      hierarchy -top compact_miter
      proc
      flatten
      check -assert
      select -assert-none t:\$*dff* t:\$*dlatch*
      opt
      techmap
      opt
      aigmap
      write_aiger -zinit $out/$name.aig" 2> "$out/$name.yosys.err"; then
    echo "compact: FAIL $name, Yosys stopped (see $out/$name.yosys.log)"
    failed=$((failed + 1))
    continue
  fi

  # Prove that the difference output never rises
  echo "compact: $name: running iprove"
  timeout 1200 yosys-abc -c "read_aiger $out/$name.aig; print_stats; iprove" > "$out/$name.abc.log" 2>&1
  code=$?
  seconds=$((SECONDS - start))
  grep 'i/o =' "$out/$name.abc.log" | sed -e 's/\x1b\[[0-9;]*m//g' -e "s/^.*: */compact: $name: /"
  if grep -q '^UNSATISFIABLE' "$out/$name.abc.log"; then
    result=equal
  elif grep -q '^SATISFIABLE' "$out/$name.abc.log"; then
    result=differ
  else
    result=undecided
  fi
  if [ "$expect" = pass ] && [ "$result" = equal ]; then
    echo "compact: PASS $name, proved equal in $seconds s"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$result" = differ ]; then
    echo "compact: PASS $name, counterexample found as expected in $seconds s"
    passed=$((passed + 1))
  else
    echo "compact: FAIL $name, iprove ended $result (exit code $code) after $seconds s, expected $expect (see $out/$name.abc.log)"
    failed=$((failed + 1))
  fi
done

echo "compact: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
