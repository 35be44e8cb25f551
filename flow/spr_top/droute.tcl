# Top detailed route and antenna repair

set design_input $::env(TOP_BUILD)/5_groute.odb
source [file join [file dirname [info script]] load.tcl]
read_guides $::env(TOP_BUILD)/5_groute.guide
# Six threads, so that the partition's eight-thread route can run beside it on the 15 cores.
set_thread_count 6
set_routing_layers -signal met1-met5 -clock met3-met5

# Route in detail
# Over the 44,499 overflow of top-8 the first pass left 454,928 violations
# and each iteration took about 19 minutes, so that run stopped after two.
# With the overflow a third of that (top-9) the router runs up to 24
# iterations, and one antenna round follows if the global route's repair
# left any.
set route_args [list \
  -output_drc $::env(TOP_BUILD)/reports/6_droute_drc.rpt -droute_end_iter 24 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(TOP_BUILD)/reports/6_droute_antennas.rpt
report_design_area

write_db $::env(TOP_BUILD)/6_droute.odb
