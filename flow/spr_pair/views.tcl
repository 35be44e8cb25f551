# Partition timing view and abstract

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl
source flow/common/abstract_antenna.tcl

# Read the routed partition, or an earlier stage for an early start of the top
# Views from placement have ideal clocks and estimated wires. They serve the top's synthesis, which reads the partition only as a black box.
# Views from the clock trees carry the trees' insertion delay on estimated wires, so the top's tree can be balanced before the partition is routed.
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir [dict get {final views cts views_cts place views_placed} $stage]
read_db $build_dir/[dict get {final 9_final cts 6_cts place 5_place} $stage].odb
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
# The clocks are propagated through the partition's own tree, so the view carries its insertion delay.
set ::spr_timing_view 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints sdc/spr_pair.sdc
  read_spef $build_dir/9_final.spef
} elseif {$stage eq "cts"} {
  set ::clock_tree_built 1
  read_constraints sdc/spr_pair.sdc
  estimate_parasitics -placement
} else {
  read_constraints sdc/spr_pair.sdc
  estimate_parasitics -placement
}

# Write the Liberty model
file mkdir $build_dir/$view_dir
write_timing_model -library_name spr_pair_$role -cell_name spr_pair $build_dir/$view_dir/spr_pair_$role.lib

# Write the abstract once, from the slow session
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$view_dir/spr_pair.lef

  # Add gate areas to the abstract's inputs
  # Without them the top's router could not see the gates behind the
  # partition's inputs. The outputs get no drain area (abstract_add_antenna).
  puts "views: [abstract_add_antenna $build_dir/$view_dir/spr_pair.lef 0.06]"
}

# Log the partition's mean register clock arrival
puts [format "views: mean clk arrival %.3f ns, ring_clk %.3f ns at the %s corner" [mean_clock_arrival clk] [mean_clock_arrival ring_clk] $role]
