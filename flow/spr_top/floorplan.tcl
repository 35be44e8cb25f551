# Top floorplan

set design_input $::env(TOP_BUILD)/1_synth.v
source [file join [file dirname [info script]] load.tcl]

# Find the partitions and memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs {}
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_pair([0-3])$} $name -> p]} {
    dict set pairs $p $inst
  } elseif {[regexp {^u_table_([ab])([0-3])\\?/u_macro$} $name -> copy p]} {
    dict set tables $copy $p $inst
  } else {
    error "unexpected macro $name"
  }
}
if {[dict size $pairs] != 4 || [dict size [dict get $tables a]] != 4 || [dict size [dict get $tables b]] != 4} {
  error "expected u_pair0..3, u_table_a0..3/u_macro and u_table_b0..3/u_macro"
}
set pair_master [[dict get $pairs 0] getMaster]
set pair_width [expr {[$pair_master getWidth] / double($dbu)}]
set pair_height [expr {[$pair_master getHeight] / double($dbu)}]
set sram_master [[dict get $tables a 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
puts [format "floorplan: partition %.2f x %.2f um, memory %.2f x %.2f um" $pair_width $pair_height $sram_width $sram_height]

# Stack the rows from the south edge
# Memory rows sit about 30 um inside the die edges, and channels of about
# 340 um separate them from the partition row. The channels carry half of every
# bus past the partitions. With 140 um the global route overflowed where
# the point buses run to the merger; with 180 um it overflowed by 75,962
# after the trees (run top-7), and the cut beside u_pair0 used 99% of its
# derated tracks. With 300 um the same placement judge read 41,553 (run
# top-8, trial t1). Each memory's top edge sits 0.8 um
# above a multiple of the 6.9 um routing cell, because memories at other
# offsets overflowed the global router at their edges. The die height
# follows from the stack, rounded up, because a north gap under 30 um left
# met4 channels that pdngen could not repair (PDN-0179).
set edge_gap 30.0
if {[info exists ::env(TOP_EDGE_GAP)]} {
  set edge_gap $::env(TOP_EDGE_GAP)
}

# Size the channels
# The north channel is taller than the south one. It holds the router lists,
# the slot bus along them and the A sides of the table ports, and it
# overflowed horizontally by 4,031 in top-13 where the south channel
# overflowed by 816; at 360 um it read 1,133 (top-14). The partition row's
# top edge also sits 0.8 um above a routing cell edge: at 0.06 um above one
# (top-14), the cell row holding the north pins lay wholly inside the
# partition, and every pin there counted as vertical overflow (946 of the
# row's 1,283). The die height of 2430 um keeps the outline inside the
# specification's area goal (10.12 mm2) at a width of 1.7 times the height.
# The north channel gained 41 um from the south one when the list fences
# were sized for the repairs' growth (place.tcl): the lists' fences are
# 253 um deep, and the table ports' A sides keep 134 um in front of their
# memories (trial t49).
set south_channel 287.0
set north_channel 396.0
if {[info exists ::env(TOP_SOUTH_CHANNEL)]} {
  set south_channel $::env(TOP_SOUTH_CHANNEL)
}
if {[info exists ::env(TOP_NORTH_CHANNEL)]} {
  set north_channel $::env(TOP_NORTH_CHANNEL)
}
set gcell 6.9
proc routing_cell_edge {y} {
  global gcell
  return [expr {ceil(($y - 0.8) / $gcell) * $gcell + 0.8}]
}
set south_top [routing_cell_edge [expr {$edge_gap + $sram_height}]]
set south_y [expr {$south_top - $sram_height}]
set pair_y [expr {[routing_cell_edge [expr {$south_top + $south_channel + $pair_height}]] - $pair_height}]
set north_top [routing_cell_edge [expr {$pair_y + $pair_height + $north_channel + $sram_height}]]
set north_y [expr {$north_top - $sram_height}]
if {[info exists ::env(TOP_CHANNEL_SHIFT)]} {
  set pair_y [expr {$pair_y - $::env(TOP_CHANNEL_SHIFT)}]
}
# The die is about 2:1 wide, with the memory and partition rows centred on
# it. The width beyond the memory rows holds the port registers at the west
# end and the pass-through column at the east end. A trial may set
# TOP_DIE_WIDTH.
set sram_gap 60.0
if {[info exists ::env(TOP_SRAM_GAP)]} {
  set sram_gap $::env(TOP_SRAM_GAP)
}
set sram_row_width [expr {4 * $sram_width + 3 * $sram_gap}]
set die_width 4140.0
if {[info exists ::env(TOP_DIE_WIDTH)]} {
  set die_width $::env(TOP_DIE_WIDTH)
}
set die_height [expr {10.0 * ceil(($north_top + $edge_gap) / 10.0)}]
puts [format "floorplan: die %.0f x %.0f um, memory channels %.2f um south and %.2f um north" $die_width $die_height \
  [expr {$pair_y - $south_top}] [expr {$north_y - $pair_y - $pair_height}]]

# Size the die and rows
# The core margins are whole sites and rows.
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10.12 10.88 [expr {$die_width - 10.12}] [expr {$die_height - 10.88}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Centre the partition and memory rows on the die
set pair_channel 40.0
set row_center [expr {10.0 * round($die_width / 20.0)}]
set pair_x0 [expr {$row_center - (4 * $pair_width + 3 * $pair_channel) / 2}]
set sram_x0 [expr {$row_center - $sram_row_width / 2}]

# Place partitions and memories
# Copies A are mirrored so that dout1 and clk1 face the partitions.
proc grid {value} {
  return [expr {round($value * 200) / 200.0}]
}
for {set p 0} {$p < 4} {incr p} {
  set pair_x [expr {$pair_x0 + $p * ($pair_width + $pair_channel)}]
  set sram_x [expr {$sram_x0 + $p * ($sram_width + $sram_gap)}]
  place_macro -macro_name u_pair$p -location [list [grid $pair_x] [grid $pair_y]] -orientation R0 -exact
  place_macro -macro_name [[dict get $tables a $p] getName] -location [list [grid $sram_x] [grid $north_y]] -orientation MX -exact
  place_macro -macro_name [[dict get $tables b $p] getName] -location [list [grid $sram_x] [grid $south_y]] -orientation R0 -exact
}
foreach inst [concat [dict values $pairs] [dict values [dict get $tables a]] [dict values [dict get $tables b]]] {
  set box [$inst getBBox]
  puts [format "floorplan: %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Find the channels between partitions
# They lose their rows below, so no cell is placed there. A placement
# blockage would do the same, but the global placer counts every blockage
# against each fence's free area, and with the fences of groups.tcl it
# diverged (GPL-0305). The gaps between memories keep their rows, because
# the memories' side address pins need their drivers beside them.
set pair_boxes {}
for {set p 0} {$p < 4} {incr p} {
  lappend pair_boxes [[dict get $pairs $p] getBBox]
}
set channels {}
for {set p 0} {$p < 3} {incr p} {
  set left [lindex $pair_boxes $p]
  set right [lindex $pair_boxes [expr {$p + 1}]]
  lappend channels [list [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
    [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
}

# Remove the rows in the partition channels, then place taps
# Rows that cross a partition's edge are cut at the partitions first, so
# every segment that reaches into a channel lies between two partitions.
cut_rows -halo_width_x 2 -halo_width_y 2
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach region $channels {
    lassign $region x1 y1 x2 y2
    if {[$box xMax] > $x1 * $dbu && [$box xMin] < $x2 * $dbu && [$box yMax] > $y1 * $dbu && [$box yMin] < $y2 * $dbu} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "floorplan: removed $removed row segments in the partition channels"
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2

# Place pins on their sides
source [file join [file dirname [info script]] pins.tcl]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# met5 straps run the full die width and are fed at both ends. met4 straps
# stand 55.2 um apart: met4 carried the most global-route overflow, and
# at 27.6 um the straps took about a seventh of its tracks (the judge read
# 41,553 with 27.6 um and 38,254 with 55.2 um, run top-8, trials t1 and t2). Offsets
# count from the core origin to the strap center, which puts each met5
# strap on a track, so that it costs one routing track.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 55.2 -offset 14.26
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 14.62 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Join partitions and memories from met5
define_pdn_grid -name partitions -macro -cells spr_pair -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name memories -macro -cells [$sram_master getName] -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}
pdngen

# Check the supply pins at the strap ends
# pdngen puts a pin on each end of a strap that reaches the die edge.
foreach net_name {VDD VSS} {
  set west 0
  set east 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == 0} {
        incr west
      } elseif {[$box xMax] == [[$block getDieArea] xMax]} {
        incr east
      } else {
        error "$net_name has a pin off the west and east edges"
      }
    }
  }
  puts "floorplan: $net_name has $west pins on the west edge and $east on the east edge"
  if {$west == 0 || $east == 0} {
    error "$net_name is not fed from both edges"
  }
}

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_db $::env(TOP_BUILD)/2_floorplan.odb
