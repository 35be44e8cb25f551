# Top design loading

# Read both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

# Read the netlist or the previous stage
if {[file extension $design_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef_file $::env(ADDITIONAL_LEFS) {
    read_lef $lef_file
  }
  read_verilog $design_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $design_input
}

# Read constraints and layer parasitics
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
