# Top detailed route and antenna repair

set design_input $::env(TOP_BUILD)/5_groute.odb
source [file join [file dirname [info script]] load.tcl]
read_guides $::env(TOP_BUILD)/5_groute.guide
# Twelve threads: make signoff runs the two routes one after the other.
set_thread_count 12
set_routing_layers -signal met1-met5 -clock met3-met5
file mkdir $::env(TOP_BUILD)/reports

# Route in detail
# Over the 44,499 overflow of top-8 the first pass left 454,928 violations
# and each iteration took about 19 minutes, so that run stopped after two.
# In top-9 (overflow 14,745) the first pass left 137,435 violations and the
# next nine iterations 86,865, 83,261, 25,349, 13,192, 10,168, 8,613, 8,068,
# 7,288 and 6,871, at 4 to 15 minutes each: past the seventh an iteration
# gained little over that overflow. Over a global route that nearly fits
# (top-15, 1,249) the router gets the 24 iterations that the partition's
# route needed at most (20 in pair-12).
set route_args [list \
  -output_drc $::env(TOP_BUILD)/reports/6_droute_drc.rpt -droute_end_iter 24 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args

# Count the route's violations
# Antennas are repaired in the routed ECO, not here. A repair here is
# followed by a whole new route from the first pass: on trial t50 two such
# rounds took about an hour each (3,899 and 1,482 diodes) and ended at 45
# violations, where the ECO routes again only the nets that its diodes touch.
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
puts "droute: [route_violations $::env(TOP_BUILD)/reports/6_droute_drc.rpt] violations after the route"
check_antennas -report_file $::env(TOP_BUILD)/reports/6_droute_antennas.rpt
report_design_area

write_db $::env(TOP_BUILD)/6_droute.odb
