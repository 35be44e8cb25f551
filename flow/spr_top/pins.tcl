# Top pin placement

# Find the channels from the partitions and memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_bottom 0
set band_top $die_height
set memory_east 0
set pair_bottom $die_height
set pair_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match sky130_sram_* [$master getName]]} {
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$center_y < $die_height / 2} {
      set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    } else {
      set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    }
    set memory_east [expr {max($memory_east, [$box xMax] / double($dbu))}]
  } else {
    set pair_bottom [expr {min($pair_bottom, [$box yMin] / double($dbu))}]
    set pair_top [expr {max($pair_top, [$box yMax] / double($dbu))}]
  }
}

# Constrain each side
# The cluster slots enter beside the north channel, where the router lists
# sit in front of their partitions, and the space points leave beside the
# south channel, where the merger sits. Each group also takes the half of the
# partition row's height next to its channel, since pins stand 2 um apart.
# Clock, reset, ring and scan pins face the lower half of the partition row.
# The pass-through runs in the column east of the memory rows.
set pair_middle [expr {int(($pair_bottom + $pair_top) / 2)}]
set north "$pair_middle-[expr {int($band_top - 20)}]"
set south "[expr {int($band_bottom + 20)}]-$pair_middle"
set control "[expr {int($pair_bottom + 20)}]-[expr {$pair_middle - 10}]"
set column "[expr {int($memory_east + 10)}]-[expr {int($die_width - 15)}]"
puts "pins: slots $north, points $south, control $control, east column $column"
set_io_pin_constraint -region left:$north -pin_names [get_ports {clu_*}]
set_io_pin_constraint -region left:$control -pin_names [get_ports {clk rst_n ring_* scan_* test_mode}]
set_io_pin_constraint -region right:$south -pin_names [get_ports {spt_*}]
set_io_pin_constraint -region bottom:$column -pin_names [get_ports {raw_in*}]
set_io_pin_constraint -region top:$column -pin_names [get_ports {raw_out*}]

# Place them
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2
