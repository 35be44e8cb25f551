# Top pin placement

# Find the middle band and the east column from the memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_bottom 0
set band_top $die_height
set memory_east 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$center_y < $die_height / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
  set memory_east [expr {max($memory_east, [$box xMax] / double($dbu))}]
}

# Constrain each side
# Cluster, ring, scan and space-point pins face the middle band. The
# pass-through pins sit in the east column beyond the memory rows.
set band "[expr {int($band_bottom + 20)}]-[expr {int($band_top - 20)}]"
set column "[expr {int($memory_east + 10)}]-[expr {int($die_width - 15)}]"
puts "pins: middle band $band, east column $column"
set_io_pin_constraint -region left:$band -pin_names [get_ports {clk rst_n clu_* ring_* scan_* test_mode}]
set_io_pin_constraint -region right:$band -pin_names [get_ports {spt_*}]
set_io_pin_constraint -region bottom:$column -pin_names [get_ports {raw_in*}]
set_io_pin_constraint -region top:$column -pin_names [get_ports {raw_out*}]

# Place them
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2
