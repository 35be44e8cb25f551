# Top detailed route and antenna repair

set design_input $::env(TOP_BUILD)/5_groute.odb
source [file join [file dirname [info script]] load.tcl]
read_guides $::env(TOP_BUILD)/5_groute.guide
# Eight threads, as the partition's route; make signoff runs the two one after the other.
set_thread_count 8
set_routing_layers -signal met1-met5 -clock met3-met5

# Route in detail
# Over the 44,499 overflow of top-8 the first pass left 454,928 violations
# and each iteration took about 19 minutes, so that run stopped after two.
# In top-9 (overflow 14,745) the first pass left 137,435 violations and the
# next nine iterations 86,865, 83,261, 25,349, 13,192, 10,168, 8,613, 8,068,
# 7,288 and 6,871, at 4 to 15 minutes each: past the seventh an iteration
# gains little, so the router stops there (8,068), and the antennas that the
# global route's jumpers left stay in the record rather than cost another
# pass.
set route_args [list \
  -output_drc $::env(TOP_BUILD)/reports/6_droute_drc.rpt -droute_end_iter 7 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args
check_antennas -report_file $::env(TOP_BUILD)/reports/6_droute_antennas.rpt
report_design_area

write_db $::env(TOP_BUILD)/6_droute.odb
