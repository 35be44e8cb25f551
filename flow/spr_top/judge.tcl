# Judge a placement at global route
# A trial stops here: the first global route without repair, its congestion
# report and picture, the cut table and the timing on its routes.

set design_input $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [info script]] load.tcl]

# Route to met5
# Congestion is kept and reported, so that the placement it comes from can
# be judged. The first placements still overflowed after 18 extra rounds at
# a minute each, so five rounds are enough to show where.
set routing_adjustment 0.2
set_global_routing_layer_adjustment met1-met5 $routing_adjustment
set_routing_layers -signal met1-met5 -clock met3-met5

# Open met5 over the macros to the global router
# The router blocks every layer over a CLASS BLOCK macro, met5 too, although
# neither abstract obstructs met5. The macros are routed as COVER instead,
# with routing obstructions over their whole area on met1 to met4, and are
# restored afterwards. The detailed router reads the abstracts' own
# obstructions.
set block [ord::get_db_block]
set macro_masters {}
set walls {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {$master ni $macro_masters} {
    lappend macro_masters $master
  }
  set box [$inst getBBox]
  foreach layer_name {met1 met2 met3 met4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend walls [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach master $macro_masters {
  $master setType COVER
}

# Route globally
file mkdir $::env(TOP_BUILD)
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_BUILD)/judge_congestion.rpt

# Restore the macros
foreach master $macro_masters {
  $master setType BLOCK
}
foreach wall $walls {
  odb::dbObstruction_destroy $wall
}

# Report tracks and routes at the cuts through the partition row
set report_file $::env(TOP_BUILD)/judge_cuts.rpt
source [file join [file dirname [info script]] cuts.tcl]

# Draw the congestion map
# The picture needs the GUI's renderer, which runs headless with QT_QPA_PLATFORM=offscreen.
file mkdir $::env(TOP_BUILD)
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(TOP_BUILD)/judge_congestion.png

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/judge_setup.rpt

write_db $::env(TOP_BUILD)/judge.odb
