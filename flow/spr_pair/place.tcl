# Partition placement

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_db $build_dir/4_scan.odb
source flow/common/corners.tcl
read_constraints sdc/spr_pair.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Keep tie cells apart
# A conb_1 that abuts some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place globally, timing-driven
global_placement -timing_driven -density $place_density

# Stitch the chains by location
stitch_scan_chains $main_clock $main_chains
stitch_scan_chains $ring_clock $ring_chains
global_connect
check_constraints

# Buffer the ports
# Each port that switches needs its own buffer, so the top drives one known pin and no port meets logic directly. The tool's own choice was a delay buffer.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
global_connect

# Repair slew, capacitance and fanout
# The fanout limit makes the repair build trees rather than chains for scan_en and the resets, which otherwise missed setup by over 4 ns.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
global_connect

# Repair setup
repair_timing -setup -repair_tns 100
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies $power_net $ground_net

# Report timing at placement
# Setup is read at the slow corner and hold at the fast one, with derates and uncertainty from the constraints.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

write_db $build_dir/5_place.odb
