# Top placement

set design_input $::env(TOP_BUILD)/2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

# Swap the flops for their scan twins
source [file join [file dirname [info script]] ../common/scan.tcl]
swap_scan_flops
global_connect

# Tie off constants beside their loads
repair_tie_fanout -separation 0 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 0 sky130_fd_sc_hd__conb_1/HI

# Pad tie cells
# A conb_1 that abuts some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Fence the router lists and the merger
# Each router list sits in the north channel in front of its own partition's
# input pins, fed by the slot bus that runs along the channel. The merger
# sits in the south channel, where the point buses leave the partitions.
# Each list's fence is filled to 30% by its unit's cells as synthesized,
# and the memory side of each channel stays free for the table ports. The
# repairs after placement add buffers that join their unit's fence: fences
# sized for 38% ended at 46 to 52% (trial t48), and the detailed route's
# violations gathered in the fullest ones (list 0 at 52.2% held 2,760 of
# 8,785 after the tenth iteration, list 3 at 46.5% held 80). Sized for 30%,
# the lists ended at 38 to 42% and the route lost about a quarter of its
# violations an iteration (trial t49).
source [file join [file dirname [info script]] groups.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom 0
set band_top [expr {[$core yMax] / double($dbu)}]
set memory_east 0
set memory_west 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match sky130_sram_* [$master getName]]} {
    if {[$box yMin] < [$core yMax] / 2} {
      set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    } else {
      set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    }
    set memory_east [expr {max($memory_east, [$box xMax] / double($dbu))}]
    set memory_west [expr {min($memory_west, [$box xMin] / double($dbu))}]
  } elseif {[regexp {^u_pair([0-3])$} [$inst getName] -> pair]} {
    set pair_box($pair) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set fence_fill 0.30
if {[info exists ::env(TOP_FENCE_FILL)]} {
  set fence_fill $::env(TOP_FENCE_FILL)
}
set fences [dict create]
# A trial may hold the port registers in a column in the middle of the
# north channel (TOP_PORT_IN_MIDDLE), between the lists of u_pair1 and
# u_pair2, so that the slot bus runs half the row each way.
set port_in_middle [expr {[info exists ::env(TOP_PORT_IN_MIDDLE)] && $::env(TOP_PORT_IN_MIDDLE)}]
set column_half 80.0
for {set pair 0} {$pair < 4} {incr pair} {
  lassign $pair_box($pair) x1 y1 x2 y2
  if {$port_in_middle && $pair == 1} {
    set x2 [expr {$x2 + 20 - $column_half}]
  } elseif {$port_in_middle && $pair == 2} {
    set x1 [expr {$x1 - 20 + $column_half}]
  }
  # Trial option: spread the four fences evenly across the memories' span
  # (TOP_LIST_SPREAD), 40 um apart. At a 30 to 34% fill the second global
  # placement diverged, and with it converged the detailed placer crashed
  # (signal 11 in its group placement), trials t24 and t25 of top-18.
  if {[info exists ::env(TOP_LIST_SPREAD)] && $::env(TOP_LIST_SPREAD)} {
    set span [expr {($memory_east - $memory_west - 20 + 40) / 4.0}]
    set x1 [expr {$memory_west + 10 + $pair * $span}]
    set x2 [expr {$x1 + $span - 40}]
  }
  set prefix "g_list\\\[$pair\\\].u_list/"
  set depth [expr {[fence_cell_area $block $prefix] / $fence_fill / ($x2 - $x1 - 10)}]
  # Trial option: widen the end fences out to the memories' span at the same
  # depth (TOP_LIST_WIDEN). The first global route after the trees then
  # overflowed by 6,067 against 1,047, most of it in front of u_pair1 and
  # u_pair2 (trial t25 of top-18).
  if {[info exists ::env(TOP_LIST_WIDEN)] && $::env(TOP_LIST_WIDEN)} {
    if {$pair == 0} {
      set x1 [expr {$memory_west + 5}]
    } elseif {$pair == 3} {
      set x2 [expr {$memory_east - 5}]
    }
  }
  # Trial option: put the end lists beside the row's ends, under the end
  # memories, so that the channel in front of u_pair0 and u_pair3 is left
  # to the routes of lists 1 and 2 (TOP_LIST_ENDS).
  if {[info exists ::env(TOP_LIST_ENDS)] && $::env(TOP_LIST_ENDS) && ($pair == 0 || $pair == 3)} {
    set height [expr {$band_top - 10 - ($y2 + 10)}]
    set width [expr {[fence_cell_area $block $prefix] / $fence_fill / $height}]
    if {$pair == 0} {
      set box [list [expr {$x1 - 10 - $width}] [expr {$y2 + 10}] [expr {$x1 - 10}] [expr {$band_top - 10}]]
    } else {
      set box [list [expr {$x2 + 10}] [expr {$y2 + 10}] [expr {$x2 + 10 + $width}] [expr {$band_top - 10}]]
    }
    dict set fences list$pair [list $prefix $box]
    continue
  }
  dict set fences list$pair [list $prefix [list [expr {$x1 + 5}] [expr {$y2 + 10}] [expr {$x2 - 5}] [expr {$y2 + 10 + $depth}]]]
}
if {$port_in_middle} {
  lassign $pair_box(1) - - middle_west top_edge
  lassign $pair_box(2) middle_east
  set center [expr {($middle_west + $middle_east) / 2}]
  dict set fences port_in [list u_port_in/ [list [expr {$center - $column_half + 5}] [expr {$top_edge + 10}] \
    [expr {$center + $column_half - 5}] [expr {$band_top - 20}]]]
}
lassign $pair_box(0) row_west row_bottom
lassign $pair_box(3) - - row_east row_top
# The merger grows more than the lists in the repairs, so its fence is
# sized apart. Sized for 34% at synthesis it ended 52% full (trial t49 and
# run top-22), and after the tenth iteration of top-22's detailed route it
# held 710 of the 1,199 violations; its late iterations took 11 to 34
# minutes. Sized for 27% (2,762 um wide, inside the memories' span) it ends
# 42% full, the first global route overflows by 121 in place of 836, and
# the route left 927 violations after its ninth iteration in place of 3,189
# (trial t50).
set merger_fill 0.27
if {[info exists ::env(TOP_MERGER_FILL)]} {
  set merger_fill $::env(TOP_MERGER_FILL)
}
set merger_area [expr {[fence_cell_area $block u_merger/] / $merger_fill}]
set merger_place middle
if {[info exists ::env(TOP_MERGER_PLACE)]} {
  set merger_place $::env(TOP_MERGER_PLACE)
}
# The merger sits 50 um above the south memories, 140 um deep (trial t49;
# 160 um before the south channel gave 41 um to the north one). At 200 um
# deep and 50 um below the row, the top 50 um of its fence overflowed
# vertically by 1,096 where the point buses turn into it (top-14). Wider and
# shallower, the buses drop into more columns, with over 100 um of channel
# above it for the turn.
if {$merger_place eq "middle"} {
  set depth 140.0
  if {[info exists ::env(TOP_MERGER_DEPTH)]} {
    set depth $::env(TOP_MERGER_DEPTH)
  }
  set width [expr {$merger_area / $depth}]
  set center [expr {($row_west + $row_east) / 2}]
  dict set fences merger [list u_merger/ [list [expr {$center - $width / 2}] [expr {$band_bottom + 50}] \
    [expr {$center + $width / 2}] [expr {$band_bottom + 50 + $depth}]]]
} else {
  set width [expr {$memory_east - 10 - ($row_east + 20)}]
  set height [expr {$merger_area / $width}]
  dict set fences merger [list u_merger/ [list [expr {$row_east + 20}] [expr {$band_bottom + 20}] \
    [expr {$memory_east - 10}] [expr {$band_bottom + 20 + $height}]]]
}
foreach line [fence_create $block $fences] {
  puts $line
}

# Put each partition's member registers in its list's fence
# The port stage's member bits (slot_axial and slot_stereo, bits 16p to
# 16p+15 for partition p) each feed list p's network only. Left free, the
# placement put them up to 1,300 um from their list (trial t50: pair 2's
# slot_stereo[34] at x = 829 um, list 2's fence from about 2,095 um), and
# 1,088 of that route's 1,201 setup misses ran from them into the lists
# over the slot bus. In the fence the long wire lies on the input side,
# where the cluster ports' budget leaves the decode and the wire about
# 6 ns, instead of on the network's side.
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_port_in/slot_(axial|stereo)\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> kind bit]} {
    set fence [$block findGroup fence_list[expr {$bit / 16}]]
    if {$fence eq "NULL"} {
      error "place: no fence for list [expr {$bit / 16}]"
    }
    $fence addInst $inst
    incr members
  }
}
if {$members != 128} {
  error "place: $members member registers found, not 128"
}
puts "place: 128 member registers put in their lists' fences"

# Place cells, move pins to them, and place again
# The placer applies one target density to every fence and to the rest, so
# it must lie above the fences' fill: at 0.28 it diverged (GPL-0305). At
# 0.36 it lies just above the fullest fence (trial t49).
set place_density 0.36
if {[info exists ::env(TOP_PLACE_DENSITY)]} {
  set place_density $::env(TOP_PLACE_DENSITY)
}
# Trial option: pad every cell by some sites on each side in the global
# placement only (TOP_GPL_PAD), so that legalization keeps the gaps without
# the detailed placer's padding, which crashed (trials t27 to t29).
set gpl_pad {}
if {[info exists ::env(TOP_GPL_PAD)] && $::env(TOP_GPL_PAD) > 0} {
  set gpl_pad [list -pad_left $::env(TOP_GPL_PAD) -pad_right $::env(TOP_GPL_PAD)]
}
global_placement -skip_io -density $place_density {*}$gpl_pad
source [file join [file dirname [info script]] pins.tcl]
# The timing-driven placement keeps none of its own buffers. They join no
# fence, so the placer put them outside their unit's fence (419 to 811 a
# list and 2,537 for the merger in t42), every buffered net left its fence
# and came back, and the detailed route's violations gathered where those
# nets cross a fence's edge. repair_design below buffers the same nets from
# the placed cells, and its buffers join their fences.
set timing_args [list -timing_driven -keep_resize_below_overflow 0]
# Trial option: start the second placement from the first (TOP_SECOND_GPL
# skip_initial, or plain without timing); with spread fences both converged
# where the stock second placement diverged (trial t25 of top-18).
if {[info exists ::env(TOP_SECOND_GPL)] && $::env(TOP_SECOND_GPL) eq "skip_initial"} {
  global_placement -density $place_density {*}$timing_args -skip_initial_place {*}$gpl_pad
} elseif {[info exists ::env(TOP_SECOND_GPL)] && $::env(TOP_SECOND_GPL) eq "plain"} {
  global_placement -density $place_density -skip_initial_place {*}$gpl_pad
} else {
  global_placement -density $place_density {*}$timing_args {*}$gpl_pad
}

# Stitch the top's chains on each side of the partition row
source [file join [file dirname [info script]] scan_halves.tcl]
set row_middle [expr {([lindex $pair_box(0) 1] + [lindex $pair_box(0) 3]) / 2}]
stitch_scan_halves clk {24 25 26 27 28 29 30} $row_middle
stitch_scan_halves ring_clk {31} $row_middle

# Carry each partition's chains to their top ports
set block [ord::get_db_block]
for {set pair 0} {$pair < 4} {incr pair} {
  set inst [$block findInst u_pair$pair]
  for {set chain 0} {$chain < 6} {incr chain} {
    set pin [$inst findITerm "scan_out\[$chain\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_pair${pair}_scan_out_$chain"]
      $pin connect $net
    }
    connect_scan_output [$block findBTerm "scan_out\[[expr {6 * $pair + $chain}]\]"] $net
  }
}
global_connect
# Hold scan_out low in functional operation
# The interface keeps scan_out low outside scan shift, but the stitched
# chains drove it in functional operation, and the gate-level bench failed
# at cycle 37 of every test (run top-8). An and2 with scan_en stands in
# front of each output's buffer, so the chains reach the ports only in shift.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach load [$scan_enable getITerms] {
  set master [[$load getInst] getMaster]
  if {[$load isInputSignal] && [string match *__buf_* [$master getName]] && [llength [$scan_enable getITerms]] == 1} {
    set scan_enable [[[$load getInst] findITerm X] getNet]
  }
}
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
for {set bit 0} {$bit < 32} {incr bit} {
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set driver ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "" || ![string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
    error "place: scan_out\[$bit\] has no output buffer to gate"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$bit"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$bit"]
  $buffer_input disconnect
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated_net
  $buffer_input connect $gated_net
  lassign [$buffer getLocation] buffer_x buffer_y
  $gate setLocation $buffer_x $buffer_y
  $gate setPlacementStatus PLACED
}
puts "place: 32 scan outputs gated with scan_en"
global_connect

# Buffer the ports
# Each data port gets a buffer of its own, so no port meets logic directly
# (159 did in run top-11). The clock ports get theirs with the trees.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
global_connect

# Repair slew, capacitance and fanout
# The fanout limit makes the repair build trees rather than chains for scan_en, test_mode and the resets. Without it, one run chained 60 buffers on scan_en and missed setup by 14 ns.
set_max_fanout 16 [current_design]
estimate_parasitics -placement
repair_design
# Space the long wires' repeaters for their light load, then mend what that broke
source [file join [file dirname [info script]] repeaters.tcl]
puts [thin_repeaters 900 sky130_fd_sc_hd__buf_16]
estimate_parasitics -placement
repair_design

# Legalize
# Trial option: pad every cell by some sites on each side in legalization
# (TOP_DPL_PAD). At one site the detailed placer crashed in its padding check
# of the fences' cells (signal 11, trial t27 of top-18).
if {[info exists ::env(TOP_DPL_PAD)] && $::env(TOP_DPL_PAD) > 0} {
  set_placement_padding -global -left $::env(TOP_DPL_PAD) -right $::env(TOP_DPL_PAD)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left [expr {max(1, $::env(TOP_DPL_PAD))}] -right [expr {max(1, $::env(TOP_DPL_PAD))}]
}
fence_adopt_cells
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
