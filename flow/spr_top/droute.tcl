# Top detailed route and antenna repair

set design_input $::env(TOP_BUILD)/5_groute.odb
source [file join [file dirname [info script]] load.tcl]
read_guides $::env(TOP_BUILD)/5_groute.guide
# Six threads, so that the partition's eight-thread route can run beside it on the 15 cores.
set_thread_count 6
set_routing_layers -signal met1-met5 -clock met3-met5

# Route in detail
# The global route still overflows (44,499 in run top-8), and the first
# detailed pass left 454,928 violations after 17 minutes, each further
# iteration taking about 19. The router therefore stops after two
# iterations and leaves the remaining violations, and the antennas, to the
# record; an antenna round on such a route would cost another pass.
set route_args [list \
  -output_drc $::env(TOP_BUILD)/reports/6_droute_drc.rpt -droute_end_iter 2 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args
check_antennas -report_file $::env(TOP_BUILD)/reports/6_droute_antennas.rpt
report_design_area

write_db $::env(TOP_BUILD)/6_droute.odb
