# Top level configuration

export DESIGN_NAME = spr_top
export PLATFORM = sky130hd
export NUM_CORES = 4

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
# A trial passes its own TOP_BUILD (an absolute path), so that trials run side by side.
export TOP_BUILD ?= $(PROJECT_ROOT)/build/spr_top
export WORK_HOME = $(TOP_BUILD)/orfs
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS = $(PROJECT_ROOT)/build/views
PAIR_VIEWS ?= $(PROJECT_ROOT)/build/spr_pair/views
PAIR_GDS ?= $(PROJECT_ROOT)/build/spr_pair/9_final.gds

# Sources
# The partition's own files stay out, because slang takes the generate
# variables of a black box it has read for parameters.
export SYNTH_HDL_FRONTEND = slang
# Arrays stay registers: with memory inference, yosys merged the write ports
# of each router list's unpacked arrays into one wide word, and its registers
# then took the names of other RTL bits (first_stereo_position[1][0] held
# another bit than the RTL's), so the sign-off RTL comparison paired the
# wrong registers (run top-9: 316 registers differ).
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/spr_pair%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/sdc/spr_top.sdc
export TOP_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(PAIR_VIEWS)/spr_pair.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                       $(PAIR_GDS)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                         $(PAIR_VIEWS)/spr_pair_typ.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                        $(PAIR_VIEWS)/spr_pair_slow.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                        $(PAIR_VIEWS)/spr_pair_fast.lib

# Synthesis
# The partition is hardened on its own, so its RTL is read but left a black box.
export SYNTH_BLACKBOXES = spr_pair
# Each unit keeps its module, so that the floorplan finds its cells by name
# and places it as a group (groups.tcl). Flat, only registers kept a module's
# name. Modules are named after their instance, since slang gives each
# parameterized instance a module of its own.
KEEP_INSTANCES = u_port_in g_list[0].u_list g_list[1].u_list g_list[2].u_list g_list[3].u_list \
  u_table_engine g_port[0].u_table_port g_port[1].u_table_port g_port[2].u_table_port g_port[3].u_table_port \
  u_merger u_passthrough u_ring_head u_ring_control u_snapshot u_ring_status
KEEP_MODULE_NAMES = spr_port_in spr_router_list spr_router_list spr_router_list spr_router_list \
  spr_table_engine spr_table_port spr_table_port spr_table_port spr_table_port \
  spr_merger spr_passthrough spr_ring_head spr_ring_control spr_snapshot spr_ring_status
export SYNTH_KEEP_MODULES = $(join $(addsuffix $$spr_top.,$(KEEP_MODULE_NAMES)),$(KEEP_INSTANCES))
export SYNTH_HIER_SEPARATOR = /
# The area script with yosys's own adders maps the merger's rank counts without carry chains.
# With the flow's own delay script and adder map the top had 32,253 cells and placed at -2.17 ns, a ripple of ten full adders in the merger.
# This mapping gave 41,193 cells and +1.14 ns.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Floorplan and routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
