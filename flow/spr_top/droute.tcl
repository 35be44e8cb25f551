# Top detailed route and antenna repair

set design_input $::env(TOP_BUILD)/5_groute.odb
source [file join [file dirname [info script]] load.tcl]
read_guides $::env(TOP_BUILD)/5_groute.guide
# Six threads, so that the partition's eight-thread route can run beside it on the 15 cores.
set_thread_count 6
set_routing_layers -signal met1-met5 -clock met3-met5

# Route in detail
# The global route still overflows, so the router stops after six iterations and leaves the remaining violations to the record.
set route_args [list \
  -output_drc $::env(TOP_BUILD)/reports/6_droute_drc.rpt -droute_end_iter 6 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args

# Repair the antennas that remain, then route again
for {set round 0} {$round < 1 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(TOP_BUILD)/reports/6_droute_antennas.rpt
report_design_area

write_db $::env(TOP_BUILD)/6_droute.odb
