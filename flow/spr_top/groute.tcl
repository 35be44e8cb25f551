# Top global route

set design_input $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [info script]] load.tcl]

# Route to met5
# Congestion is kept and reported, so that the placement it comes from can
# be judged. The first placements still overflowed after 18 extra rounds at
# a minute each, so five rounds are enough to show where.
set routing_adjustment 0.2
set_global_routing_layer_adjustment met1-met5 $routing_adjustment
set_routing_layers -signal met1-met5 -clock met3-met5
file mkdir $::env(TOP_BUILD)/reports
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_BUILD)/reports/5_groute_congestion.rpt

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
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/5_groute_setup.rpt

write_db $::env(TOP_BUILD)/5_groute.odb
