# Main clock trunk

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_root [$block findNet clk_port_buffered]
set trunk_span 750.0

# Find the partitions and the blocked areas
# The channels between the partitions have no rows, so they count as blocked.
set pair_boxes {}
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$master getName] eq "spr_pair"} {
    lappend pair_boxes [list [$inst getName] {*}$corners]
  }
  lassign $corners x1 y1 x2 y2
  lappend blocked [list [expr {$x1 - 3}] [expr {$y1 - 3}] [expr {$x2 + 3}] [expr {$y2 + 3}]]
}
set pair_boxes [lsort -real -index 1 $pair_boxes]
set row_bottom [tcl::mathfunc::min {*}[lmap entry $pair_boxes {lindex $entry 2}]]
set row_top [tcl::mathfunc::max {*}[lmap entry $pair_boxes {lindex $entry 4}]]
set channels {}
foreach left [lrange $pair_boxes 0 end-1] right [lrange $pair_boxes 1 end] {
  lappend channels [list [lindex $left 3] [lindex $right 1]]
  lappend blocked [list [expr {[lindex $left 3] - 3}] [expr {$row_bottom - 3}] [expr {[lindex $right 1] + 3}] [expr {$row_top + 3}]]
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu) + 5}] [expr {[$core yMin] / double($dbu) + 5}] \
  [expr {[$core xMax] / double($dbu) - 5}] [expr {[$core yMax] / double($dbu) - 5}]]

# Move a point off the blocked areas to the nearest free edge
proc free_spot {x y} {
  lassign $::core_box cx1 cy1 cx2 cy2
  for {set tries 0} {$tries < 8} {incr tries} {
    set x [expr {min(max($x, $cx1), $cx2)}]
    set y [expr {min(max($y, $cy1), $cy2)}]
    set inside ""
    foreach box $::blocked {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x1 y1 x2 y2
    set moves [list [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] \
      [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Create a clock buffer at a point, driven by a net, and return its output net
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  lassign [free_spot $x $y] x y
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  dict set ::trunk_points $net [list $x $y]
  return $net
}

# Run a line of buffers from a net's driver to a point, and return the last net
proc trunk_line {name input_net x y} {
  lassign [dict get $::trunk_points $input_net] x0 y0
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_span)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= abs($x - $x0)} {
      set px [expr {$x0 + ($x > $x0 ? $along : -$along)}]
      set py $y0
    } else {
      set px $x
      set py [expr {$y0 + ($y > $y0 ? 1 : -1) * ($along - abs($x - $x0))}]
    }
    set suffix [expr {$step == $steps ? "" : "_$step"}]
    set net [trunk_buffer trunk_$name$suffix $::trunk_master $px $py $net]
  }
  return $net
}
set trunk_points [dict create]
lassign [[$block findInst clkbuf_port_clk] getLocation] x y
dict set trunk_points $trunk_root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Sort the main clock's loads into regions
# Clock gates get taps of their own, because their registers come one gate
# and one tree later. Units without a region of their own join the ring's.
set row_middle [expr {($row_bottom + $row_top) / 2}]
set region_pins [dict create]
set pair_pins {}
foreach pin [$trunk_root getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set inst [$pin getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "spr_pair"} {
    lappend pair_pins $pin
    continue
  }
  lassign [$pin getAvgXY] found x y
  # The member registers of partition p stand in list p's fence (place.tcl)
  switch -regexp -matchvar match -- $name {
    {^u_port_in/slot_(?:axial|stereo)\\?\[([0-9]+)\\?\]} {set region list[expr {[lindex $match 1] / 16}]}
    {^u_port_in/} {set region port}
    {^g_list\\?\[([0-9])\\?\]\.u_list/} {set region list[lindex $match 1]}
    {^u_merger/} {set region merger}
    {^g_port\\?\[([0-9])\\?\]\.u_table_port/} {
      set region table[expr {$y > $row_middle * $dbu ? "_north" : "_south"}][lindex $match 1]
    }
    {^u_table_engine/} {set region engine}
    {^u_passthrough/} {set region pass}
    default {set region ring}
  }
  if {[string match *dlclkp* $master]} {
    append region _gates
  }
  dict lappend region_pins $region $pin
}

# Place each register tap at the median of its registers
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set tap_points [dict create]
dict for {region pins} $region_pins {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  dict set tap_points $region [free_spot [median $xs] [median $ys]]
}

# Hand registers far from their region's tap to the nearest register tap
# A register more than 600 um from its tap would stretch its region's tree.
set far 0
dict for {region pins} $region_pins {
  if {[string match *_gates $region]} {
    continue
  }
  lassign [dict get $tap_points $region] tap_x tap_y
  set kept {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {abs($x - $tap_x) + abs($y - $tap_y) < 600} {
      lappend kept $pin
      continue
    }
    set nearest $region
    set nearest_distance 1e9
    dict for {other point} $tap_points {
      if {[string match *_gates $other]} {
        continue
      }
      lassign $point other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest eq $region} {
      lappend kept $pin
    } else {
      dict lappend moved_pins $nearest $pin
      incr far
    }
  }
  dict set region_pins $region $kept
}
if {[info exists moved_pins]} {
  dict for {region pins} $moved_pins {
    dict set region_pins $region [concat [dict get $region_pins $region] $pins]
  }
}
puts "trunk: $far registers moved to a nearer region's tap"

# Put each partition's tap beside its clock pin
# A pin in a channel is fed from the channel's north end.
foreach pin $pair_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set spot ""
  foreach channel $channels {
    lassign $channel x1 x2
    if {$x >= $x1 - 5 && $x <= $x2 + 5} {
      set spot [list [expr {($x1 + $x2) / 2}] [expr {$row_top + 6}]]
    }
  }
  if {$spot eq ""} {
    set spot [free_spot $x $y]
  }
  dict set region_pins $name [list $pin]
  dict set tap_points $name $spot
}

# Build the trunk
# Three buffers at a west hub start the north spine, the south spine and the
# taps west of the row. Each spine has a node at the row's ends and at every
# channel, about 600 um apart. Stages cost more than load: a spine clkbuf_16
# with about 150 fF took 0.45 ns at the slow corner, and the hub's with
# 82 fF still 0.38 ns (trial k7 on t15's placement).
set west_x [expr {[lindex $pair_boxes 0 1] - 30}]
set east_x [expr {[lindex $pair_boxes end 3] + 30}]
lassign [dict get $trunk_points $trunk_root] root_x root_y
set hub_x [expr {min($root_x + 650, $west_x - 100)}]
set hub [trunk_buffer trunk_hub $trunk_master $hub_x $root_y $trunk_root]
set spine_xs [list $west_x]
foreach channel $channels {
  lappend spine_xs [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
}
lappend spine_xs $east_x
set nodes [list [list hub $hub]]
foreach side {north south} y [list [expr {$row_top + 12}] [expr {$row_bottom - 12}]] {
  set net [trunk_buffer trunk_hub_$side $trunk_master $hub_x $root_y $trunk_root]
  set index 0
  foreach x $spine_xs {
    set net [trunk_line ${side}_$index $net $x $y]
    lappend nodes [list ${side}_$index $net]
    incr index
  }
}

# Hang the taps on their nearest nodes
# A tap stays on its own side of the row, which only met5 crosses.
set node_taps [dict create]
dict for {region point} $tap_points {
  lassign $point x y
  set side [expr {$y > $row_middle ? "north" : "south"}]
  if {$x < [lindex $pair_boxes 0 1] && $y > $row_bottom && $y < $row_top} {
    set side hub
  }
  set best ""
  set best_distance 1e9
  foreach node $nodes {
    lassign $node node_name net
    if {![string match $side* $node_name] && $node_name ne "hub"} {
      continue
    }
    lassign [dict get $trunk_points $net] node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$distance < $best_distance} {
      set best $node_name
      set best_distance $distance
    }
  }
  dict lappend node_taps $best $region
}

# Drop to the taps
# Partition taps hang on the node. Register taps hang on a drop buffer
# beside it, up to about 150 fF of star wire and pins each, with the
# clock-gate taps first, since their trees are one gate deeper.
set wire_cap 0.215
set buffer_cap 7.5
set pair_pin_cap 82.2
set taps [dict create]
foreach node $nodes {
  lassign $node node_name node_net
  if {![dict exists $node_taps $node_name]} {
    continue
  }
  lassign [dict get $trunk_points $node_net] node_x node_y
  set drop ""
  set drop_load 0.0
  set drop_count 0
  set regions [dict get $node_taps $node_name]
  set regions [concat [lsearch -all -inline $regions *_gates] [lsearch -all -inline -not $regions *_gates]]
  foreach region $regions {
    lassign [dict get $tap_points $region] x y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {[string match u_pair* $region]} {
      set source_net $node_net
    } else {
      if {$drop eq ""} {
        set drop [trunk_buffer trunk_drop_$node_name $trunk_master $node_x $node_y $node_net]
        set drop_source $drop
      }
      set load [expr {min($distance, $trunk_span) * $wire_cap + $buffer_cap}]
      if {$drop_load > 0 && $drop_load + $load > 150.0} {
        set drop_source [trunk_buffer trunk_drop_${node_name}_$drop_count $trunk_master $node_x $node_y $drop]
        set drop_load 0.0
        incr drop_count
      }
      set drop_load [expr {$drop_load + $load}]
      set source_net $drop_source
      if {$distance > $trunk_span} {
        set source_net [trunk_line feed_$region $drop_source $x $y]
      }
    }
    set tap_net [trunk_buffer tap_$region $trunk_master $x $y $source_net]
    foreach pin [dict get $region_pins $region] {
      $pin disconnect
      $pin connect $tap_net
    }
    dict set taps $region $tap_net
  }
}
set trunk_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_trunk_* [$inst getName]] || [string match clkbuf_tap_* [$inst getName]]} {
    incr trunk_buffers
  }
}
puts "trunk: $trunk_buffers buffers, [dict size $taps] taps"

# Place the trunk and report its loads
proc net_load {net} {
  set xs {}
  set ys {}
  set pins 0.0
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$pin isInputSignal]} {
      set pins [expr {$pins + ([[[$pin getInst] getMaster] getName] eq "spr_pair" ? $::pair_pin_cap : $::buffer_cap)}]
    }
  }
  set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  return [list $wire [expr {$wire * $::wire_cap + $pins}]]
}
global_connect
fence_adopt_cells
detailed_placement
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_tap_u_pair* [$net getName]] || $net eq $trunk_root} {
    puts [format "trunk: %-28s %2d loads, %5.0f um, %4.0f fF" [$net getName] [expr {[llength [$net getITerms]] - 1}] {*}[net_load $net]]
  }
}

# Build the trees below the register taps
# Gated nets are listed too, since the builder gives no tree to a net
# behind a clock gate unless it is named.
set tree_nets {}
dict for {region tap_net} $taps {
  if {[string match u_pair* $region]} {
    continue
  }
  lappend tree_nets [$tap_net getName]
  if {[string match *_gates $region]} {
    foreach pin [dict get $region_pins $region] {
      set output [[$pin getInst] findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend tree_nets [[$output getNet] getName]
      }
    }
  }
}

# Give the ring clock its own stock tree, with the nets behind its gates
set ring_nets [list [$block findNet ring_clk_port_buffered]]
for {set index 0} {$index < [llength $ring_nets]} {incr index} {
  set net [lindex $ring_nets $index]
  lappend tree_nets [$net getName]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match *dlclkp* [[[$pin getInst] getMaster] getName]]} {
      set output [[$pin getInst] findITerm GCLK]
      if {[$output getNet] ne "NULL" && [lsearch -exact $ring_nets [$output getNet]] < 0} {
        lappend ring_nets [$output getNet]
      }
    }
  }
}
puts "trunk: [llength $ring_nets] ring_clk nets go to the builder as they are"

# Run the builder on the listed nets
# clkbuf_8 and clkbuf_16 only: with clkbuf_4 and clkbuf_8, clkbuf_8s drove 0.2 to 0.3 pF of tree wire at 0.5 to 0.8 ns a level (run top-8, trials c2 and c3).
# Dummy loads are left out, because the builder finds no layout for its dummy inverter with two corners loaded (CTS-0118).
lassign [[$block findInst clkbuf_port_ring_clk] getLocation] ring_pin_x ring_pin_y
set before [llength [$block getInsts]]
# Trial option: buffers along the builder's long wires (TOP_CTS_BUF_DISTANCE, um).
# At 100 um, on top-17's placement, the mean register arrival rose from 5.21
# to 6.86 ns at the slow corner and clock pins over 0.25 ns from 36 to 60,
# with the worst unchanged at 0.47 ns (trial t31 of top-18); it stays off.
set cts_extra {}
if {[info exists ::env(TOP_CTS_BUF_DISTANCE)] && $::env(TOP_CTS_BUF_DISTANCE) ne ""} {
  set cts_extra [list -distance_between_buffers $::env(TOP_CTS_BUF_DISTANCE)]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 {*}$cts_extra -clk_nets [join $tree_nets " "]
puts "trunk: the tree builder added [expr {[llength [$block getInsts]] - $before}] cells below [llength $tree_nets] nets"

# Bring the ring clock's pin buffer back to its pin, with lines to its trees
# The builder moves the driver of a net that it builds to the middle of the
# net's sinks: the ring_clk pin buffer went from the west edge to about
# (1889, 1301) um, over u_pair1, and its port then drove 1.9 mm of wire
# (505.9 fF against 353.4 fF, a 2.20 ns slew at the buffer, 1,226.7 ps at
# the ring's clock pins at the typical corner, run top-17). It goes back to
# its place beside the pin, fixed. Each of its loads (the roots of the
# partitions' and the registers' ring trees) gets a line of clkbuf_16 at
# most 750 um apart, up or down the west side of the partition row and
# along the channel on that side.
set ring_buffer [$block findInst clkbuf_port_ring_clk]
set ring_net [$block findNet ring_clk_port_buffered]
set ring_loads {}
foreach pin [$ring_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend ring_loads $pin
  }
}
$ring_buffer setLocation $ring_pin_x $ring_pin_y
$ring_buffer setPlacementStatus FIRM

# Legalize the builder's buffers before the lines and splits
# Planned on the builder's own positions, 14 split buffers drove a buffer
# less than 25 um away once legalized, and a root inside the partition row
# pulled its line's last leg across the row (top-18, design review G8, G9).
fence_adopt_cells
detailed_placement
set ring_x [expr {$ring_pin_x / double($dbu)}]
dict set ::trunk_points $ring_net [list $ring_x [expr {$ring_pin_y / double($dbu)}]]
set ring_line 0
foreach pin $ring_loads {
  lassign [$pin getAvgXY] found load_x load_y
  set load_x [expr {$load_x / double($dbu)}]
  set load_y [expr {$load_y / double($dbu)}]
  set side_y [expr {$load_y > $row_middle ? $row_top + 6 : $row_bottom - 6}]
  set net [trunk_line ring${ring_line}_side $ring_net $ring_x $side_y]
  set net [trunk_line ring$ring_line $net $load_x $side_y]
  $pin disconnect
  $pin connect $net
  puts [format "trunk: ring_clk line %d to %s at (%.0f, %.0f) um" $ring_line [[$pin getInst] getName] $load_x $load_y]
  incr ring_line
}

# Split the ring tree's long nets into lines
# The ring's 265 registers lie in every unit, and the builder's top ring net
# (clknet_2_0_0 of the register tree) spans 2.4 mm with 14 loads: its
# clkbuf_16 gave a 0.93 ns slew and 1.22 ns at the ring's clock pins on
# placement parasitics (top-17's placement), and a net over 482 um with 16
# loads still gave 0.37 ns. The loads of each ring net whose box spans more
# than 300 um are grouped by place, each load within
# 150 um of its group's middle, and each group gets its own line of
# clkbuf_16 at most 300 um apart from the net's driver (with 300 um groups,
# a group's buffer still drove 17 loads over 548 um at a 0.38 ns slew).
# The lines differ in length: in top-18 the top ring registers spread over
# 1.57 ns at the slow corner, through 10 to 14 of these buffers each,
# against a 100 ns period, and hold repair takes the rest. Open faults of
# this construction: design review G7, G9 and G10.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
set saved_span $::trunk_span
set ::trunk_span 300.0
set ring_splits 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match *ring_clk_port_buffered* $name] || $name eq "ring_clk_port_buffered" || [net_span $net] <= 300} {
    continue
  }
  set driver [net_driver $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  dict set ::trunk_points $net [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
  set groups {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy pins
      if {abs($gx - $x) + abs($gy - $y) <= 150} {
        lappend pins $pin
        set n [llength $pins]
        lset groups $g [list [expr {($gx * ($n - 1) + $x) / $n}] [expr {($gy * ($n - 1) + $y) / $n}] $pins]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    lassign $group gx gy pins
    if {abs($gx - $driver_x / double($dbu)) + abs($gy - $driver_y / double($dbu)) <= 300} {
      continue
    }
    set line [trunk_line ring_split$ring_splits $net $gx $gy]
    foreach pin $pins {
      $pin disconnect
      $pin connect $line
    }
    incr ring_splits
  }
}
set ::trunk_span $saved_span
puts "trunk: $ring_splits lines split the ring tree's long nets"

# Remove line buffers that drive only a clock buffer within 25 um
proc lone_buffer_load {inst} {
  set output [$inst findITerm X]
  set loads {}
  foreach pin [[$output getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1 || ![string match *clkbuf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return ""
  }
  lassign [$inst getLocation] x1 y1
  lassign [[[lindex $loads 0] getInst] getLocation] x2 y2
  if {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu) >= 25} {
    return ""
  }
  return [lindex $loads 0]
}
# Take a buffer out and connect its load to the buffer's input net
proc bypass_buffer {inst load} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $load connect $input_net
}
proc remove_ring_pairs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_ring* [$inst getName]]} {
      continue
    }
    set load [lone_buffer_load $inst]
    if {$load eq ""} {
      continue
    }
    bypass_buffer $inst $load
    incr removed
  }
  return $removed
}
puts "trunk: [remove_ring_pairs] ring line buffers that drove only a buffer within 25 um removed"

# Give registers across the partition row a buffer on their own side
# The builder puts a gated tree's buffers near their parents, so in trial
# t35 two leaves north of the row drove 1.1 mm of wire each to 16 snapshot
# registers south of it, at 0.37 ns of clock slew at the typical corner.
proc row_side {y} {
  if {$y > $::row_top} {
    return north
  }
  if {$y < $::row_bottom} {
    return south
  }
  return row
}
set crossings 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "CLOCK" || [string match clk_* $name] || [string match *ring_clk* $name]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set side [row_side [expr {$y / double($dbu)}]]
  if {$side eq "row"} {
    continue
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set pin_side [row_side [expr {$y / double($dbu)}]]
    if {$pin_side ne "row" && $pin_side ne $side} {
      lappend far $pin
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
  }
  if {![llength $far]} {
    continue
  }
  set output [trunk_buffer cross$crossings $trunk_master [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] $net]
  foreach pin $far {
    $pin disconnect
    $pin connect $output
  }
  puts "trunk: [llength $far] loads of $name across the partition row hang on a buffer of their own"
  incr crossings
}
puts "trunk: $crossings clock nets crossed the partition row"

# Collect the clock nets and sinks below a net
proc trunk_below {net {through_gates 1}} {
  set nets {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set name [[$inst getMaster] getName]
      if {[string match *clkbuf* $name] || ($through_gates && [string match *dlclkp* $name])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $nets $sinks]
}

# Move registers off upper tree levels onto the nearest leaf of their own tree
# Each tap net and each gated net counts as a tree, so that no register
# changes its clock gate. The stock move_stray_sinks would take the delay
# pads for registers and look for leaves under any tap.
set tree_roots {}
dict for {region tap_net} $taps {
  lappend tree_roots $tap_net
  lassign [trunk_below $tap_net] nets sinks
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver ne "" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
      lappend tree_roots $net
    }
  }
}
set strays 0
foreach root $tree_roots {
  lassign [trunk_below $root 0] nets sinks
  set leaves {}
  set stray_pins {}
  foreach net $nets {
    set buffers 0
    set registers {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[string match *clkbuf* [$master getName]] || [string match *dlclkp* [$master getName]]} {
        incr buffers
      } elseif {![$master isBlock]} {
        lappend registers $pin
      }
    }
    if {$buffers == 0 && [llength $registers]} {
      lappend leaves $net
    } elseif {$buffers && [llength $registers]} {
      lappend stray_pins {*}$registers
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach pin $stray_pins {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $leaves {
      lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    $pin disconnect
    $pin connect $nearest
    incr strays
  }
}
puts "trunk: moved $strays registers onto leaf nets of their own trees"
global_connect
fence_adopt_cells
detailed_placement

# Remove the line buffers that legalization put beside their loads, then count what is left
puts "trunk: after legalization [remove_ring_pairs] more ring line buffers removed"
set pairs 0
set long 0
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match *clkbuf* [[$inst getMaster] getName]]} {
    continue
  }
  set input_name [[$input getNet] getName]
  if {([string match *ring_clk* $input_name] || [string match clk_trunk_ring* $input_name]) && [lone_buffer_load $inst] ne ""} {
    incr pairs
  }
}
foreach net [$block getNets] {
  if {[string match *ring_clk_port_buffered* [$net getName]] && [$net getName] ne "ring_clk_port_buffered" && [net_span $net] > 300} {
    incr long
  }
}
puts "trunk: after legalization $pairs ring clock buffers drive only a buffer within 25 um, and $long ring nets span over 300 um"

# Find the range of a tap's register arrivals at one corner
# A partition counts its clock pin plus its own latency.
proc tap_arrival {region corner} {
  lassign [trunk_below [dict get $::taps $region]] nets sinks
  set values {}
  foreach pin $sinks {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq "spr_pair"} {
      set latency [expr {$corner eq "slow" ? $::partition_latency : $::partition_latency_fast}]
      lappend values [expr {[corner_arrival [$inst getName]/clk $corner] + $latency}]
    } elseif {[[$inst getMaster] isSequential]} {
      set value [corner_arrival [$inst getName]/[[$pin getMTerm] getName] $corner]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Pad the early taps
# Each round sizes a chain of clkdlybuf4s50_1 and clkbuf_1 pads ahead of
# each tap, so that the middle of its register range comes nearest the
# first round's latest tap at both corners without passing it. The
# clkdlybuf4s50_1 has about the slow to fast ratio of the trunk and of the
# partition's own tree: it took 0.86 ns slow and 0.34 ns fast, and a
# clkbuf_1 0.19 and 0.07 ns (trial k7 on t15's placement).
set pad_masters [list [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] \
  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]]
set pad_delays {slow {0.84 0.20} fast {0.33 0.064}}
set pads [dict create]
proc set_pads {region counts} {
  set block [ord::get_db_block]
  set tap_inst [[[dict get $::taps $region] getFirstOutput] getInst]
  set tap_input [$tap_inst findITerm A]
  if {[dict exists $::pads $region]} {
    foreach inst [lreverse [dict get $::pads $region]] {
      bypass_buffer $inst $tap_input
    }
  }
  lassign [$tap_inst getLocation] x y
  set chain {}
  foreach master $::pad_masters count $counts {
    for {set index 0} {$index < $count} {incr index} {
      set input_net [$tap_input getNet]
      $tap_input disconnect
      set name pad_${region}_[llength $chain]
      set suffix 0
      while {[$block findInst clkbuf_$name] ne "NULL"} {
        set name pad_${region}_[llength $chain]_[incr suffix]
      }
      set net [trunk_buffer $name $master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $input_net]
      $tap_input connect $net
      lappend chain [[net_driver $net] getInst]
    }
  }
  dict set ::pads $region $chain
}
proc pad_estimate {counts corner} {
  lassign [dict get $::pad_delays $corner] coarse fine
  return [expr {[lindex $counts 0] * $coarse + [lindex $counts 1] * $fine}]
}
set pad_counts [dict create]
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set middles [dict create]
  set latest {slow -1e9 fast -1e9}
  dict for {region tap_net} $taps {
    foreach corner {slow fast} {
      set range [tap_arrival $region $corner]
      if {$range eq ""} {
        continue
      }
      set middle [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
      dict set middles $region $corner $middle
      dict set middles $region range_$corner $range
      dict set latest $corner [expr {max([dict get $latest $corner], $middle)}]
    }
  }
  if {$round == 0} {
    set target $latest
  }
  puts [format "trunk: round %d, latest tap %.3f ns slow, %.3f ns fast, target %.3f and %.3f ns" $round \
    [dict get $latest slow] [dict get $latest fast] [dict get $target slow] [dict get $target fast]]

  # End with a round of timing only
  if {$round == 4} {
    break
  }

  # Read the pad delays back from the chains
  if {[dict size $pads]} {
    foreach corner {slow fast} {
      set delays {}
      foreach master $pad_masters {
        set sum 0.0
        set count 0
        dict for {region chain} $pads {
          foreach inst $chain {
            if {[$inst getMaster] eq $master} {
              set sum [expr {$sum + [corner_arrival [$inst getName]/X $corner] - [corner_arrival [$inst getName]/A $corner]}]
              incr count
            }
          }
        }
        lappend delays [expr {$count ? $sum / $count : [lindex [dict get $pad_delays $corner] [llength $delays]]}]
      }
      dict set pad_delays $corner $delays
    }
    puts [format "trunk: pads take %.3f and %.3f ns slow, %.3f and %.3f ns fast" {*}[dict get $pad_delays slow] {*}[dict get $pad_delays fast]]
  }

  # Size each chain
  # A chain changes only when that gains more than 50 ps.
  set changed 0
  dict for {region corners} $middles {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      continue
    }
    set counts {0 0}
    if {[dict exists $pad_counts $region]} {
      set counts [dict get $pad_counts $region]
    }
    set best $counts
    set best_error 1e9
    set current_error 1e9
    for {set coarse 0} {$coarse <= 8} {incr coarse} {
      for {set fine 0} {$fine <= 4} {incr fine} {
        set error 0.0
        foreach corner {slow fast} {
          set change [expr {[pad_estimate [list $coarse $fine] $corner] - [pad_estimate $counts $corner]}]
          set miss [expr {[dict get $corners $corner] + $change - [dict get $target $corner]}]
          if {$miss > 0.05} {
            set error 1e9
          }
          set error [expr {max($error, abs($miss))}]
        }
        if {[list $coarse $fine] eq $counts} {
          set current_error $error
        }
        if {$error < $best_error - 0.01} {
          set best [list $coarse $fine]
          set best_error $error
        }
      }
    }
    if {$best_error > $current_error - 0.05} {
      set best $counts
    }
    puts [format "trunk: %-18s slow %.3f..%.3f fast %.3f..%.3f ns, pads %s to %s" $region \
      {*}[dict get $corners range_slow] {*}[dict get $corners range_fast] $counts $best]
    if {$best ne $counts} {
      set_pads $region $best
      dict set pad_counts $region $best
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  global_connect
  fence_adopt_cells
  detailed_placement
}
set pad_count 0
dict for {region chain} $pads {
  incr pad_count [llength $chain]
}
puts "trunk: $pad_count pad buffers"
