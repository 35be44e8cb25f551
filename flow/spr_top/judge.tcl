# Judge a placement at global route
# A trial stops here: the first global route without repair, its congestion
# report and picture, the cut table and the timing on its routes.

set design_input $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [info script]] load.tcl]

# Route to met5
# Congestion is kept and reported, so that the placement it comes from can
# be judged. Five rounds of congestion repair are enough to show where.
source [file join [file dirname [info script]] macro_cover.tcl]
set_top_routing_layers
set block [ord::get_db_block]
set opened_macros [open_macros]

# Route globally
file mkdir $::env(TOP_BUILD)
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_BUILD)/judge_congestion.rpt

# Restore the macros
restore_macros $opened_macros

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
