# Top-level constraints

source /opt/signoff/sdc.tcl

# Select the mode
# The flow reads this file without a mode and times functional mode with scan_en and test_mode free, so that shift paths get hold repair too.
set spr_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set spr_mode $::env(SIGNOFF_MODE)
}

# Main clock
set clk_period 12.5
if {$spr_mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
# The ring clock keeps 100 ns in shift mode, so the ring ports keep their budgets in both modes.
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%
# The SRAM has a typical view only, so its delays carry twice the derate of the cells.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Drive the inputs and load the outputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Limit slew
# The memories' address and mask pins keep the kit's 0.04 ns limit in the Liberty that sign-off reads; the flow reads a copy without it and drives each such pin from beside it (flow/spr_top/memory_drivers.tcl).
set_max_transition 0.75 [current_design]

# Reference the budgets to the mean register clock
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Select the port budgets by mode
# In shift mode every port but the ring's takes 10 ns, and the scan and test ports take the cluster and space-point figures in functional mode.
set cluster_input 5.0
set point_output 6.5
set raw_input 6.0
set raw_output 6.0
set scan_input 5.0
set scan_output 6.5
if {$spr_mode eq "shift"} {
  set cluster_input 10.0
  set point_output 10.0
  set raw_input 10.0
  set raw_output 10.0
  set scan_input 10.0
  set scan_output 10.0
}

# Clusters from aggregation
set cluster_inputs [get_ports {clu_slot[*] clu_first}]
set_input_delay {*}$main -max $cluster_input $cluster_inputs
set_input_delay {*}$main -min 0.1 $cluster_inputs

# Space points to the link block
set point_outputs [get_ports {spt_point[*] spt_first}]
set_output_delay {*}$main -max $point_output $point_outputs
set_output_delay {*}$main -min 0.0 $point_outputs

# Raw readout pass-through
set_input_delay {*}$main -max $raw_input [get_ports {raw_in[*]}]
set_input_delay {*}$main -min 0.1 [get_ports {raw_in[*]}]
set_output_delay {*}$main -max $raw_output [get_ports {raw_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {raw_out[*]}]

# Configuration ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring -max 45.0 $ring_inputs
set_input_delay {*}$ring -min 0.1 $ring_inputs
set_output_delay {*}$ring -max 45.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan and test ports
# Chains 5, 11, 17, 23 and 31 shift on ring_clk and the others on clk.
set ring_chains {5 11 17 23 31}
set main_scan_inputs {}
set main_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend main_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend main_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$main -max $scan_input $main_scan_inputs
set_input_delay {*}$main -min 0.1 $main_scan_inputs
set_input_delay {*}$ring -max $scan_input $ring_scan_inputs
set_input_delay {*}$ring -min 0.1 $ring_scan_inputs
set_output_delay {*}$main -max $scan_output $main_scan_outputs
set_output_delay {*}$main -min 0.0 $main_scan_outputs
set_output_delay {*}$ring -max $scan_output $ring_scan_outputs
set_output_delay {*}$ring -min 0.0 $ring_scan_outputs

# Scan enable and test mode
# Sign-off holds both constant in each mode, and only the flow times them, to size their trees across the die and repair hold on the shift paths. They switch only between shift cycles of 40 ns, so the flow gives them 1.0 ns rather than the port budget and leaves their crossing into ring_clk untimed.
set test_input $scan_input
if {![info exists ::env(SIGNOFF_MODE)]} {
  set test_input 1.0
}
set_input_delay {*}$main -max $test_input [get_ports {scan_en test_mode}]
set_input_delay {*}$main -min 0.1 [get_ports {scan_en test_mode}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

# Asynchronous resets
# Both resets assert asynchronously and are released through the synchronizers, or straight in test mode, so each is bounded from its port instead of timed against a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Skip hold from the reset ports, which have no clock to hold against.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Configuration words and counter snapshots cross between the asynchronous clocks as held data, qualified by a synchronized toggle, so each crossing is bounded to one main-clock period rather than cut.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the status snapshots and the toggle returns read on ring_clk the same way.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Skip hold into clk, because asynchronous clocks have no fixed edge pair to hold against.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Skip hold into ring_clk for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
