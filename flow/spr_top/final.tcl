# Top fill, extraction, timing report and hand-off files

set design_input $::env(TOP_BUILD)/6_eco.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# Write the database, the netlist and the layout for streaming
# They are written before extraction, because extraction drops the router's
# patches from the wires, which left the partition with 990 met3
# minimum-area errors (run pair-6).
write_db $::env(TOP_BUILD)/7_final.odb
write_verilog $::env(TOP_BUILD)/7_final.v
write_def $::env(TOP_BUILD)/orfs/results/sky130hd/spr_top/base/6_final.def

# Extract and report timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/7_final.spef
read_spef $::env(TOP_BUILD)/7_final.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/7_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/7_final_hold.rpt

