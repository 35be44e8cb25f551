# Pairing partition synthesis

PAIR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = spr_pair
export PLATFORM = sky130hd
export WORK_HOME = $(PAIR_ROOT)/build/spr_pair/orfs
export NUM_CORES = 4

# Sources
PAIR_RTL_DIR := $(PAIR_ROOT)/rtl
include $(dir $(DESIGN_CONFIG))/sources.mk
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PAIR_RTL_FILES)
export SDC_FILE = $(PAIR_ROOT)/sdc/spr_pair.sdc

# Mapping
# The flow's own delay script and adder map are kept. They gave 18,335 cells and a placed functional slack of -0.17 ns.
# The area script with yosys's own adders (ABC_AREA, SYNTH_ARGS = -noabc) gave +0.17 ns but 30,564 cells, so it was not kept.
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Hierarchy
# Units keep their module names, and equal registers are not merged across lanes.
export SYNTH_HIERARCHICAL = 1
