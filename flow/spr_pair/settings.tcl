# Pairing partition settings

# Build
set build_dir build/spr_pair

# Floorplan
# Taps, timing-driven sizing and repair buffers added 11% to the scan netlist's area at the first full-size placement, so the die is sized for the placed area.
set core_utilization 50
set placement_growth 1.11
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
