# Partition floorplan

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

read_db $build_dir/1_synth.odb
source flow/common/corners.tcl

# Check the constraints
# The scan outputs stay tied low until the chains are stitched after global placement.
read_constraints sdc/spr_pair.sdc
check_constraints scan_out*

# Size the die for the placed scan netlist
# Flops become scan flops after the power grid is built, so the die is sized for their twins' area.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {$cell_area * $placement_growth * 100.0 / $core_utilization}]

# Solve for a die of the set aspect around that core
set mx $core_margin_x
set my $core_margin_y
set a $die_aspect
set b [expr {-2.0 * ($a * $mx + $my)}]
set c [expr {4.0 * $mx * $my - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Snap the core to whole sites and rows
set core_width [expr {0.46 * ceil(($die_width - 2 * $mx) / 0.46)}]
set core_height [expr {2.72 * ceil(($a * $die_width - 2 * $my) / 2.72)}]
set die_width [expr {$core_width + 2 * $mx}]
set die_height [expr {$core_height + 2 * $my}]
puts [format "floorplan: %.0f um2 of cells with scan, die %.2f x %.2f um" $cell_area $die_width $die_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# Place the north pins
# The router list of each partition sits in the channel north of it, so every list input enters on this edge. Lane 0 of the window comes from the A copy above, between the two halves of the stereo list.
set north [concat lane_group [bus_bits lane_axial 0 44] [bus_bits stereo 0 67]]
place_edge_pins north $north 0.02 0.40
place_edge_pins north [bus_bits window 0 31] 0.43 0.57
place_edge_pins north [bus_bits stereo 68 135] 0.60 0.98

# Place the south pins
# The points run along the south channel to the merger. Lane 1 of the window comes from the B copy below, and lane 2 from port 0 of either copy.
place_edge_pins south [bus_bits point 0 98] 0.02 0.33
place_edge_pins south [bus_bits window 32 95] 0.36 0.64
place_edge_pins south [bus_bits point 99 197] 0.67 0.98

# Place the ring and control pins at mid-height
# They hop across the channel to the neighbouring partitions, so the ring enters on the west and leaves on the east.
set west [list clk rst_n ring_clk ring_rst_n cfg_load count_clear scan_en ring_in ring_shift ring_load ring_capture "scan_in\[5\]"]
place_edge_pins west $west 0.48 0.52
place_edge_pins east [list ring_out "scan_out\[5\]"] 0.49 0.51

# Place each main chain's pins in its band
# Chains are stitched in horizontal bands of equal flop count, so each pair of pins sits a quarter into its band.
set band_count [llength $main_chains]
set band 0
foreach chain $main_chains {
  set fraction [expr {($band + 0.25) / $band_count}]
  place_edge_pin west "scan_in\[$chain\]" $fraction
  place_edge_pin east "scan_out\[$chain\]" $fraction
  incr band
}

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

report_design_area
write_db $build_dir/2_floorplan.odb
