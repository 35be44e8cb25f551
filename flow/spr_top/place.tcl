# Top placement

set design_input $::env(TOP_BUILD)/2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

# Tie off constants beside their loads
repair_tie_fanout -separation 0 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 0 sky130_fd_sc_hd__conb_1/HI

# Pad tie cells
# A conb_1 that abuts some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place cells, move pins to them, and place again
# The top's cells take a sixth of the free area. A low target density
# spreads them along their buses instead of packing them at the ends.
set place_density 0.40
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]
global_placement -density $place_density -timing_driven

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and area
file mkdir $::env(TOP_BUILD)/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $::env(TOP_BUILD)/reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/3_place_hold.rpt
report_checks -path_delay max -corner slow

write_db $::env(TOP_BUILD)/3_place.odb
