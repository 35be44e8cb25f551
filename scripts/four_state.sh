#!/bin/bash
# Four-state reset check in Icarus
set -u
cd "$(dirname "$0")/.."
mkdir -p build/four_state
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Compile the RTL with the memory model and the kit cells
echo "four_state: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o build/four_state/sim \
    rtl/spr_pkg.sv $(ls rtl/*.sv | grep -v spr_pkg) tb/sram_model.sv tb/four_state_tb.sv \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > build/four_state/compile.log 2>&1; then
  grep -i error build/four_state/compile.log
  echo "four_state: FAIL, the design does not compile"
  exit 1
fi

# Expect no unknown output after reset
vvp -n build/four_state/sim > build/four_state/run.log 2>&1
cat build/four_state/run.log
if ! grep -q "^four_state: PASS" build/four_state/run.log; then
  echo "four_state: FAIL"
  exit 1
fi

# Expect the check to catch unknown outputs when the resets never come
vvp -n build/four_state/sim +skip_reset > build/four_state/skip_reset.log 2>&1
if ! grep -q "^four_state: FAIL" build/four_state/skip_reset.log; then
  echo "four_state: FAIL, a run without reset was not caught"
  exit 1
fi
echo "four_state: a run without reset fails as it must: $(grep -m1 'unknown output' build/four_state/skip_reset.log)"
echo "four_state: PASS"
