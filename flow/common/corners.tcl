# Stage corners and parasitics

set_thread_count 4

# Load the slow and fast corners
# Setup is judged at the slow corner and hold at the fast one, so every stage repairs against both.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Set layer parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Keep probe and low-power cells out of repair
# Probe cells carry shapes on every layer, and the lpflow cells belong to other supply domains.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
