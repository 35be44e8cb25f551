#!/bin/bash
# Scan shift simulation of a gate-level netlist
set -u
set -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift.sh [--work DIR] [--seed N] LEVEL NETLIST..." >&2
  echo "  LEVEL is the top module, spr_pair or spr_top; spr_top also needs the partition's netlist" >&2
  exit 2
}

work=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || usage
level=$1
shift
netlists=("$@")
work=${work:-build/scan_shift/$level}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "${netlists[@]}" tb/scan_shift_tb.sv tb/sram_model.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$cells/sky130_fd_sc_hd__blackbox.v"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
case $work in
  build/scan_shift/*) ;;
  *) fail "the work folder $work is not under build/scan_shift" ;;
esac
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $level from ${netlists[*]}, work in $work"

# Trace the chains and write the testbench includes
SECONDS=0
python3 scripts/scan_chains.py --top "$level" --include-dir "$work" \
  --model "$cells/sky130_fd_sc_hd__blackbox.v" --model tb/sram_model.sv \
  "${netlists[@]}" 2>&1 | tee "$work/trace.log"
[ $? -eq 0 ] || fail "the chains of $level do not trace from scan_in to scan_out (see above)"
echo "scan_shift: traced in $SECONDS s"

# Compile with the kit's functional models
# The models without supply pins are used. UNIT_DELAY gives each flop 1 ns from clock to output, because with zero delay the clock tree of a netlist after clock tree synthesis races the data and chains skip bits.
SECONDS=0
echo "scan_shift: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -I "$work" -s scan_shift_tb -o "$work/sim" \
  tb/scan_shift_tb.sv tb/sram_model.sv "${netlists[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ -s "$work/compile.log" ]; then
  head -n 40 "$work/compile.log"
  fail "the netlist does not compile cleanly with the testbench ($work/compile.log)"
fi
echo "scan_shift: compiled in $SECONDS s"

# Shift every chain
SECONDS=0
time_limit=1200
timeout "$time_limit" vvp -n "$work/sim" "+seed=$seed" 2>&1 | tee "$work/run.log"
status=$?
echo "scan_shift: simulated in $SECONDS s"
[ $status -ne 124 ] || fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "the simulation exited with status $status"
grep -q "^scan_shift: chain .* FAIL" "$work/run.log" && fail "$level has chains that do not shift (see above)"
grep -q "^scan_shift: PASS" "$work/run.log" || fail "the simulation gave no verdict"
echo "scan_shift: PASS, $level"
