# Partition global route, repair on routed parasitics, antennas

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $build_dir/6_cts.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_constraints sdc/spr_pair.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route on met1 to met4
# The stock 0.2 capacity reduction is kept, so the congestion figure compares with other sky130hd blocks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
pin_access
global_route -congestion_iterations 30 -verbose -congestion_report_file $build_dir/reports/congestion.rpt

# Report timing on global-route parasitics before repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold on routed parasitics
# Repairs run between incremental routes that only follow the legalization, as in the flow's own script. Repairing inside an incremental route overflowed an edge counter (GRT-0229).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

# Repair antennas with diodes
# The ratio margin leaves room for the detailed router's longer wires.
repair_antennas -iterations 5 -ratio_margin 50
check_antennas

# Repair the slew that the diodes cost
# With the repair's margin widened to 50% here, it had not ended after 40
# minutes, and on placement parasitics it crashed (run pair-8). The slew
# pins that pair-7 left lie beside diodes of the detailed route's antenna
# rounds, which this repair does not see in any case.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_antennas.rpt
check_placement -verbose
global_connect
check_supplies $power_net $ground_net

# Report timing after repair
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

write_guides $build_dir/7_groute.guide
write_db $build_dir/7_groute.odb
