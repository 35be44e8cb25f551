# Partition global route

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $build_dir/5_place.odb
source flow/common/corners.tcl
read_constraints sdc/spr_pair.sdc

# Route on met1 to met4
# The stock 0.2 capacity reduction is kept, so the congestion figure compares with other sky130hd blocks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/congestion.rpt

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $build_dir/6_route.odb
