# Partition detailed route and antenna repair

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $build_dir/7_groute.odb
read_guides $build_dir/7_groute.guide
source flow/common/corners.tcl
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints sdc/spr_pair.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Route in detail
set route_args [list \
  -output_drc $build_dir/reports/8_droute_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args

# Repair the antennas that remain, then route again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/8_droute_antennas.rpt
if {![design_is_routed]} {
  error "route: the partition has unrouted nets"
}
report_design_area

write_db $build_dir/8_droute.odb
