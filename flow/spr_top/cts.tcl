# Top clock trees, hold and setup repair

set design_input $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] groups.tcl]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]

# Take the memories' clock pins off the tree
# The tree builder would put the memories on the partitions' macro tree and clock them early, so they join the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set pin [$inst findITerm $pin_name]
    lappend memory_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Buffer each clock port at its pin
# The port's buf_4 driver otherwise drives the wire to the tree's root in the
# middle of the die, which took 1.3 to 1.5 ns at the slow corner (run top-7),
# and the ring_clk port saw 683 fF with a 2.94 ns slew at its root buffer
# (run top-11). A clkbuf_16 beside each pin drives it instead, and the tree
# is built below it.
set core [$block getCoreArea]
foreach clock_name {clk ring_clk} {
  set clock_port [$block findBTerm $clock_name]
  set port_net [$clock_port getNet]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_port_$clock_name]
  set buffered_net [odb::dbNet_create $block ${clock_name}_port_buffered]
  $buffered_net setSigType CLOCK
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $buffered_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $buffered_net
  set pin_box [$clock_port getBBox]
  $port_buffer setLocation [expr {[$core xMin] + 2000}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $port_buffer setPlacementStatus PLACED
}
global_connect

# Put each clock gate in the middle of its registers
source [file join [file dirname [info script]] ../common/clock_sinks.tcl]
center_clock_gates
fence_adopt_cells
detailed_placement

# Build the trees
# clkbuf_8 and clkbuf_16 only: with clkbuf_4 and clkbuf_8, clkbuf_8s drove 0.2 to 0.3 pF of tree wire at 0.5 to 0.8 ns a level, and the mean register arrival was 6.95 ns at the slow corner; with these it was 6.04 (run top-8, trials c2 and c3 on run top-7's placement).
# The partitions' views carry their own insertion delay, which the tree builder balances against the top's registers.
# Dummy loads are left out, because the tree builder finds no layout for its dummy inverter with two corners loaded (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
move_stray_sinks

# Balance the branches by removing the builder's surplus delay buffers
# The partition's latency is the mean of its slow view's shortest and longest clock tree paths.
proc partition_latency {} {
  set lib_file [lsearch -inline $::env(SLOW_LIB_FILES) *spr_pair_slow.lib]
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      error "cts: no $kind on the partition's clk pin in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set ::partition_latency [partition_latency]
puts [format "cts: partition latency %.3f ns at the slow corner" $::partition_latency]
# Trimmed so, the mean register arrival fell from 6.04 to 5.70 ns (run top-8, trial c4).
trim_delay_buffers $::partition_latency 0.6 0.1
fence_adopt_cells
detailed_placement

# Hang each memory clock on the nearest ungated register leaf
# A clkbuf_4 beside the leaf buffer clocks the memory about 0.2 ns after the registers, inside the 0 to 0.5 ns that the window registers allow. A leaf behind a clock gate would stop the memory whenever the gate closes.
# Only the builder's leaf buffers count: an upper buffer that also drives a register clocked two memories 3 ns early (run top-7's placement).
proc clock_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set clock_port_net [[$block findBTerm clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set register_loads 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      incr register_loads
    }
  }
  if {$register_loads > 0 && [string match clkbuf_leaf_* [$inst getName]] && [clock_root [$output getNet]] eq $clock_port_net} {
    lappend leaves $inst
  }
}
puts "cts: [llength $leaves] ungated register leaf buffers"
set clock_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
foreach entry $memory_pins {
  lassign $entry pin net_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf found for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set name "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName]_[[$pin getMTerm] getName] _]"
  set driver [odb::dbInst_create $block $clock_cell $name]
  [$driver findITerm A] connect [[$nearest findITerm X] getNet]
  set memory_net [odb::dbNet_create $block ${name}_net]
  $memory_net setSigType CLOCK
  [$driver findITerm X] connect $memory_net
  $pin connect $memory_net
  lassign [$nearest getLocation] leaf_x leaf_y
  $driver setLocation $leaf_x $leaf_y
  $driver setPlacementStatus PLACED
  puts [format "cts: %s from %s, %.0f um away" $name [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}
global_connect
fence_adopt_cells
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
foreach corner {slow fast} {
  puts "cts: mean clk arrival at the $corner corner [format %.3f [mean_clock_arrival clk $corner]] ns"
}

# Report arrivals at the partitions and memories
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "spr_pair" && ![string match sky130_sram_* $master]} {
    continue
  }
  foreach pin_name {clk clk0 clk1} {
    if {[$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/$pin_name] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner seconds} $corners {
        puts [format "cts: arrival %-28s %-8s %-5s %.3f ns" [$inst getName]/$pin_name $clock $corner [expr {$seconds * 1e9}]]
      }
    }
  }
}

# Repair setup, then hold with a margin at the fast corner
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.08
fence_adopt_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing with the trees
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $::env(TOP_BUILD)/reports/4_cts_hold.rpt
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast

write_db $::env(TOP_BUILD)/4_cts.odb
