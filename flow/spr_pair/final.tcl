# Partition fill, extraction, timing report and hand-off files

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $build_dir/8_eco.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_constraints sdc/spr_pair.sdc

# Fill the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies $power_net $ground_net

# Write the database, the netlists and the layout for streaming
# Extraction drops the router's patches, so everything is written before it.
write_db $build_dir/9_final.odb
write_verilog $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final_pg.v
write_def $build_dir/orfs/results/sky130hd/spr_pair/base/6_final.def

# Extract and report timing at both corners
# The flow's extraction rules give one set of parasitics, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build_dir/9_final.spef
read_spef $build_dir/9_final.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -digits 3
