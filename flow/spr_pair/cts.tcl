# Partition clock trees, hold and setup repair

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $build_dir/5_place.odb
source flow/common/corners.tcl
read_constraints sdc/spr_pair.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Build one tree on clk and one on ring_clk
# The tree reaches through the clock gates, which are no sinks of their own.
# Dummy loads are left out, because the tree builder finds no layout for its dummy inverter with two corners loaded (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
source flow/common/clock_sinks.tcl
move_stray_sinks
upsize_heavy_leaves 20 sky130_fd_sc_hd__clkbuf_16
detailed_placement

# Count port budgets from the built tree
# The constraints reference every port delay to the mean register clock arrival once the tree exists.
set ::clock_tree_built 1
read_constraints sdc/spr_pair.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Repair setup, then hold with a margin at the fast corner
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $power_net $ground_net

# Report timing with the tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -digits 3

write_db $build_dir/6_cts.odb
