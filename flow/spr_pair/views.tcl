# Partition timing view and abstract

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $build_dir/5_place.odb
set_thread_count 4

# Load one corner
# A session with several corners writes the slow clock-to-output into every view, which hides hold at the top.
set role $::env(VIEW_CORNER)
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95 typ tt_025C_1v80} $role]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Read the constraints without input drivers
# write_timing_model counts a driving cell into every arc, so the view leaves drivers to the top.
set ::spr_timing_view 1
read_constraints sdc/spr_pair.sdc

# Write the Liberty model
estimate_parasitics -placement
file mkdir $build_dir/views
write_timing_model -library_name spr_pair_$role -cell_name spr_pair $build_dir/views/spr_pair_$role.lib

# Write the abstract once, from the slow session
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/spr_pair.lef
}
