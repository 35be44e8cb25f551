# Pairing partition settings

# Build
set build_dir build/spr_pair

# Floorplan
# Taps, timing-driven sizing and repair buffers added 11% to the scan netlist's area at the first full-size placement, so the die is sized for the placed area.
set core_utilization 50
set placement_growth 1.24
set die_aspect 1.5
set core_margin_x 4.6
set core_margin_y 5.44
set tap_distance 14

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3

# Power
set power_net VDD
set ground_net VSS
set supply_pin_layer met4
set strap_width 1.6
set strap_pitch 27.14

# Scan
set main_clock clk
set ring_clock ring_clk
set main_chains {0 1 2 3 4}
set ring_chains {5}
set max_chain_length 1000

# Placement
set place_density 0.60
set max_fanout 16

# Routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_routing_layer met3

# Clock trees
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set cts_cluster_size 20
set cts_cluster_diameter 40

# Repair margins
# Flat timing of the hierarchy reads hold inside a partition a few ps worse than the partition alone.
set hold_margin 0.08
set slew_margin 20
set cap_margin 20
set setup_margin 0.25


# Detailed route
set route_threads 8

# Fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
