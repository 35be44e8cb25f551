#!/bin/bash
# Scan shift check bad-input test
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/spr_pair/9_final.v}
work=build/scan_shift/test
failed=0
rm -rf "$work"
mkdir -p "$work"
if [ ! -s "$netlist" ]; then
  echo "test_scan_shift: FAIL, $netlist is missing"
  exit 1
fi

# Copy the netlist with one edit and check that the copy changed
mutate() {
  local name=$1
  local program=$2
  perl -0pe "$program" "$netlist" > "$work/$name.v"
  if cmp -s "$netlist" "$work/$name.v"; then
    echo "test_scan_shift: FAIL, the $name edit found nothing to change in $netlist"
    exit 1
  fi
}

# Expect the check to fail on a copy, with a given message
expect_failure() {
  local name=$1
  local message=$2
  echo "test_scan_shift: checking the $name copy"
  if scripts/scan_shift.sh --work "$work/$name" spr_pair "$work/$name.v" > "$work/$name.log" 2>&1; then
    echo "test_scan_shift: FAIL, the check passed the $name copy"
    failed=$((failed + 1))
  elif ! grep -Eq "$message" "$work/$name.log"; then
    echo "test_scan_shift: FAIL, the check failed the $name copy for another reason:"
    grep -E "FAIL|error" "$work/$name.log" | head -n 10
    failed=$((failed + 1))
  else
    grep -E "$message|FAIL" "$work/$name.log" | head -n 6
  fi
}

# Cut the shift input of the 100th plain scan flop
mutate cut 'my $n = 0; s{(sky130_fd_sc_hd__sdfxtp_\d+ [^;]*?\.SCD\()[^)]*\)}{++$n == 100 ? "$1)" : $&}ge'
expect_failure cut "chain from scan_in\[[0-9]+\] breaks after [0-9]+ flops"

# Swap the drivers of scan_out[1] and scan_out[2]
mutate swapped 's{\.X\(scan_out\[1\]\)}{.X(SWAP)}; s{\.X\(scan_out\[2\]\)}{.X(scan_out[1])}; s{\.X\(SWAP\)}{.X(scan_out[2])}'
expect_failure swapped "scan_in\[1\] reaches scan_out\[2\]"

# Hold the shift enable of the 200th plain scan flop low
mutate enable 'my $n = 0; s{(sky130_fd_sc_hd__sdfxtp_\d+ [^;]*?\.SCE\()[^)]*\)}{++$n == 200 ? "${1}1'"'"'b0)" : $&}ge'
expect_failure enable "chain [0-9]+ FAIL, [0-9]+ of [0-9]+ bits wrong"

# Leave the shift enable of the 300th plain scan flop open
mutate open_enable 'my $n = 0; s{(sky130_fd_sc_hd__sdfxtp_\d+ [^;]*?\.SCE\()[^)]*\)}{++$n == 300 ? "$1)" : $&}ge'
expect_failure open_enable "chain [0-9]+ FAIL, [0-9]+ of [0-9]+ bits wrong, [1-9][0-9]* unknown"

# Hold the 10th resettable scan flop in reset
mutate reset 'my $n = 0; s{(sky130_fd_sc_hd__sdfrtp_\d+ [^;]*?\.RESET_B\()[^)]*\)}{++$n == 10 ? "${1}1'"'"'b0)" : $&}ge'
expect_failure reset "chain [0-9]+ FAIL, [0-9]+ of [0-9]+ bits wrong"

# Drive scan_out[3] through an inverter instead of a buffer
mutate inverted 's{sky130_fd_sc_hd__buf_(\d+)( [^;]*?)\.X\(scan_out\[3\]\)}{sky130_fd_sc_hd__inv_$1$2.Y(scan_out[3])}'
expect_failure inverted "chain 3 delivers the pattern inverted"

# Expect the unchanged netlist to pass
echo "test_scan_shift: checking $netlist"
if scripts/scan_shift.sh --work "$work/good" spr_pair "$netlist" > "$work/good.log" 2>&1; then
  grep -E "^scan_shift: PASS" "$work/good.log"
else
  echo "test_scan_shift: FAIL, the check failed the unchanged netlist:"
  grep -E "FAIL" "$work/good.log" | head -n 10
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "test_scan_shift: FAIL, $failed cases went wrong"
  exit 1
fi
echo "test_scan_shift: PASS, six bad copies fail and the netlist passes"
