# Pairing partition constraints

source /opt/signoff/sdc.tcl

# Select the mode
# The flow reads this file without a mode and times functional mode with scan_en free, so that shift paths get hold repair too.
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
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive the inputs like the top's buffers
# The timing views are written without drivers, because write_timing_model would count the driver into every arc.
if {![info exists ::spr_timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}

# Load the outputs
set_load 0.015 [all_outputs]

# Limit slew
# Flat timing holds the partition to the top's design-wide limit, so the partition closes against the same figure.
set_max_transition 0.75 [current_design]

# Reference the budgets to the mean register clock
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Router lanes, stereo list and ring controls
set router_inputs [get_ports {lane_group lane_axial[*] stereo[*] cfg_load count_clear rst_n}]
set_input_delay {*}$main -max 5.0 $router_inputs
set_input_delay {*}$main -min 0.1 $router_inputs

# Window words from the SRAMs
# The SRAM drives read data after the falling edge, so the setup budget counts from that edge. The data is held only until the next rising edge, so the hold budget counts from the rising edge.
set window_inputs [get_ports {window[*]}]
set_input_delay {*}$main -clock_fall -max 4.0 $window_inputs
set_input_delay {*}$main -min 0.1 -add_delay $window_inputs

# Space points to the merger
set point_outputs [get_ports {point[*]}]
set_output_delay {*}$main -max 7.5 $point_outputs
set_output_delay {*}$main -min 0.0 $point_outputs

# Configuration ring
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_load ring_capture}]
set_input_delay {*}$ring -max 50.0 $ring_inputs
set_input_delay {*}$ring -min 0.1 $ring_inputs
set_output_delay {*}$ring -max 50.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan chains
# Chains 0 to 4 shift on clk and chain 5 on ring_clk.
set scan_input 9.0
set scan_output 10.5
if {$spr_mode eq "shift"} {
  set scan_input 14.0
  set scan_output 14.5
}
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$main -max $scan_input $main_scan_inputs
set_input_delay {*}$main -min 0.1 $main_scan_inputs

# Scan enable
# Sign-off holds scan_en constant in both modes, and only the flow times it, to size its tree and repair hold on the shift paths. The clock gates sit about 1.7 ns ahead of the mean register clock, so the flow gives scan_en 6.0 ns rather than the port budget.
set scan_enable_input $scan_input
if {![info exists ::env(SIGNOFF_MODE)]} {
  set scan_enable_input 6.0
}
set_input_delay {*}$main -max $scan_enable_input [get_ports scan_en]
set_input_delay {*}$main -min 0.1 [get_ports scan_en]

# Leave scan_en to the ring chain untimed in the flow
# scan_en is static while chain 5 shifts on ring_clk, so the crossing bound from clk that the flow would otherwise apply to it is not a real path.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}
set_input_delay {*}$ring -max $scan_input [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0.1 [get_ports {scan_in[5]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$main -max $scan_output $main_scan_outputs
set_output_delay {*}$main -min 0.0 $main_scan_outputs
set_output_delay {*}$ring -max $scan_output [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[5]}]

# Clock domain crossings
# Configuration words and counter snapshots cross between the asynchronous clocks as held data, qualified by a synchronized toggle at the top, so each crossing is bounded to one main-clock period rather than cut.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the status snapshots read on ring_clk the same way.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Skip hold into clk, because asynchronous clocks have no fixed edge pair to hold against.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Skip hold into ring_clk for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
