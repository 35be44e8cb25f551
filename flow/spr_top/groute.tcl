# Top global route

set design_input $::env(TOP_BUILD)/4_cts.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] antennas.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give the macros' far-driven inputs their own buffers, then legalize
# (pin_buffers.tcl). The repairs below see the new stage.
source [file join [file dirname [info script]] pin_buffers.tcl]
puts [macro_pin_buffers [ord::get_db_block] 50 15]
fence_adopt_cells
detailed_placement
check_placement -verbose

# Route to met5
# Congestion is kept and reported, so that the placement it comes from can
# be judged.
source [file join [file dirname [info script]] macro_cover.tcl]
set_top_routing_layers
set block [ord::get_db_block]
set opened_macros [open_macros]

# Take the tree's non-default rules off
# With the route overflowing, the global router gave up the clock nets'
# double spacing two nets at a time, each after ten more rounds of two to
# three minutes, and had not ended after 45 minutes (run top-8).
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: non-default rules taken off $ndr_nets nets"

# Route globally
# Five rounds of congestion repair: each takes two to three minutes here, and
# ten rounds removed little more of the overflow (run top-8).
file mkdir $::env(TOP_BUILD)/reports
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_BUILD)/reports/5_groute_congestion.rpt

# Report timing before repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold on placement parasitics, then route again
# On global-route parasitics every new buffer sent the router through its
# whole graph again, and the first repair had not ended after 15 minutes;
# an incremental route after the repairs did not end in three hours (runs
# top-7 and top-8). The repairs therefore run on placement parasitics, and
# a whole new global route follows them.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# Space the new repeaters of long wires as at placement, then mend what that broke
source [file join [file dirname [info script]] repeaters.tcl]
puts [thin_repeaters 900 sky130_fd_sc_hd__buf_16]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# Repair setup with a 1 ns margin, which the global routes then take back.
# Their detours in the list fences cost the router lists' compaction paths
# about 1.1 ns against placement parasitics: without a margin, setup read
# -0.08 ns after the tree and -1.38 ns on the global routes after repair;
# with it, -0.36 ns (run top-16, trial t20).
repair_timing -setup -repair_tns 100 -setup_margin 1.0
repair_timing -hold -hold_margin 0.08
fence_adopt_cells
# Trial option: a larger legalization reach (TOP_DPL_DISPLACEMENT, in sites
# and rows, e.g. 2000,400), for repair buffers that stand far from their
# unit's fence.
if {[info exists ::env(TOP_DPL_DISPLACEMENT)] && $::env(TOP_DPL_DISPLACEMENT) ne ""} {
  detailed_placement -max_displacement [split $::env(TOP_DPL_DISPLACEMENT) ,]
} else {
  detailed_placement
}
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $::env(TOP_BUILD)/reports/5_groute_congestion_repair.rpt

# Take every net that this route leads across a macro round it
# (macro_crossings.tcl): such a route runs over met1 to met4, which the
# macro's own metal fills, and the detailed route then shorts it.
source [file join [file dirname [info script]] macro_crossings.tcl]
puts [route_round_macros 100]

# Repair antennas on the final global routes, with jumpers and diodes
# The repair runs on the routes that go to the detailed router: a repair on
# the first global routes left diodes on nets that the repairs after it
# emptied (55 diodes on a buffer's output with no load, in top-28's first
# global route stage). Each net that a jumper cannot bring under the
# margin gets diodes at its gates. The diodes that the repair's legalizer
# put far from fenced gates then join the gates' fences beside them
# (diode_fences.tcl), and only the nets that this changes are routed again;
# a second, shorter repair mends what their new routes broke.
source [file join [file dirname [info script]] diode_fences.tcl]
foreach iterations {5 2} {
  puts [repair_antennas_all remove -iterations $iterations]
  global_route -start_incremental -allow_congestion -congestion_iterations 5
  puts [fence_diodes 20]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ([$inst getGroup] eq "NULL"
        || [[$inst getMaster] getType] ne "CORE_ANTENNACELL")} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5
}
# The antenna repair's routes again, across the macros
puts [route_round_macros 100]
check_antennas -report_file $::env(TOP_BUILD)/reports/5_groute_antennas.rpt
check_placement -verbose
global_connect
write_guides $::env(TOP_BUILD)/5_groute.guide

# Restore the macros
restore_macros $opened_macros

# Report tracks and routes at the cuts through the partition row
set report_file $::env(TOP_BUILD)/reports/5_groute_cuts.rpt
source [file join [file dirname [info script]] cuts.tcl]

# Draw the congestion map
# The picture needs the GUI's renderer, which runs headless with QT_QPA_PLATFORM=offscreen.
file mkdir runs
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  runs/spr_top_congestion.png

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/5_groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/5_groute_hold.rpt

write_db $::env(TOP_BUILD)/5_groute.odb
