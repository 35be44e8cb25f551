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

# Drive each memory address and mask pin from beside it
# The kit's 0.04 ns slew limit on those pins (flow/spr_top/memory_drivers.tcl).
source [file join [file dirname [info script]] memory_drivers.tcl]
puts "cts: [memory_pin_drivers $block] memory pins get their own drivers"

# Put each clock gate in the middle of its registers
source [file join [file dirname [info script]] ../common/clock_sinks.tcl]
center_clock_gates
fence_adopt_cells
detailed_placement
puts "cts: [memory_pin_driver_hold $block] cells of the memory pin drivers and the nets inside them set dont_touch"

# Read the partition's own latency at both corners
# The partition's latency is the mean of its slow view's shortest and longest clock tree paths.
proc partition_latency {{corner slow}} {
  set lib_file [lsearch -inline $::env([string toupper $corner]_LIB_FILES) *spr_pair_$corner.lib]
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
set ::partition_latency_fast [partition_latency fast]

# Read a pin's clk arrival at one corner in ns
proc corner_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals clk $corner] * 1e9}]
}

# Build the trees
# A designed trunk feeds the regions' taps and the stock builder works below
# them (trunk.tcl). On top-14's placement it took the slow corner's register
# skew from 2.13 to 0.45 ns and put 16 of 16 memory clocks in their window
# (trials k7 and k8). The trunk moves its own stray registers, because
# move_stray_sinks would take its delay pads for registers.
source [file join [file dirname [info script]] trunk.tcl]

# Balance the branches by removing the builder's surplus delay buffers
puts [format "cts: partition latency %.3f ns at the slow corner" $::partition_latency]
# Trimmed so, the mean register arrival fell from 6.04 to 5.70 ns (run top-8, trial c4).
trim_delay_buffers $::partition_latency 0.6 0.1
fence_adopt_cells
detailed_placement

# Hang each memory clock where it fits its window registers
# Each memory feeds the window registers of its own partition, which see the
# partition's clock pin plus the partition's latency, and its clock must come
# 0 to 0.5 ns after them at both corners. A clkbuf_8 is hung on the buffer
# of the ungated register tree whose arrival, with the new buffer and its
# wire, comes nearest the middle of that window at both corners; a second
# pass moves a memory that missed, corrected by the arrival it gave, and
# keeps the better of the two. Hung on the nearest leaf instead, 14 of 16
# memories came 0.5 to 1.7 ns late at the slow corner (runs top-11 and top-12
# t5). A buffer behind a clock gate would stop the memory whenever the gate
# closes.
proc clock_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    # Pass the trunk's delay pads too
    if {$driver eq "" || ![regexp {__clk(dly)?buf} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set clock_port_net [[$block findBTerm clk] getNet]
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set ::candidates {}
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]] || [string match clkbuf_memory_* [$inst getName]]} {
    continue
  }
  # Keep the memories off the trunk, whose taps are already balanced
  if {[regexp {^clkbuf_(trunk|tap|pad)_} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL" || [clock_root [$output getNet]] ne $clock_port_net} {
    continue
  }
  set slow [corner_arrival [$inst getName]/X slow]
  set fast [corner_arrival [$inst getName]/X fast]
  if {$slow eq "" || $fast eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend ::candidates [list $inst $slow $fast $x $y]
}
puts "cts: [llength $::candidates] ungated clock buffers to hang memories on"

# Delay of the new buffer and its wire, at the slow and the fast corner
# A clkbuf_4 there drove up to 240 um to its memory at 0.3 to 0.48 ns of
# clock slew at the typical corner (trial t36), so the hang buffer is a clkbuf_8.
set ::hang_delay {slow {0.3 0.0004} fast {0.12 0.00016}}
set ::clock_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
proc hang_memory_clock {pin targets corrections} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e9
  foreach candidate $::candidates {
    lassign $candidate inst slow fast x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set error [expr {0.0002 * $distance}]
    foreach corner {slow fast} arrival [list $slow $fast] {
      lassign [dict get $::hang_delay $corner] buffer wire
      set estimate [expr {$arrival + $buffer + $wire * $distance + [dict get $corrections $corner]}]
      set error [expr {$error + abs($estimate - [dict get $targets $corner])}]
    }
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no clock buffer found for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  hang_memory_on $pin $best
}
proc hang_memory_on {pin source} {
  set block [ord::get_db_block]
  set name "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName]_[[$pin getMTerm] getName] _]"
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    set driver [odb::dbInst_create $block $::clock_cell $name]
    set memory_net [odb::dbNet_create $block ${name}_net]
    $memory_net setSigType CLOCK
    [$driver findITerm X] connect $memory_net
    $pin connect $memory_net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [[$source findITerm X] getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$source getLocation] source_x source_y
  $driver setLocation [expr {($source_x + $pin_x) / 2}] [expr {($source_y + $pin_y) / 2}]
  $driver setPlacementStatus PLACED
  return $source
}

# Place, time and judge each memory clock against its window
# Returns the worst distance outside the 0 to 0.5 ns window at either corner, per pin.
proc judge_memory_clocks {memory_pins pass} {
  global_connect
  fence_adopt_cells
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set misses [dict create]
  foreach entry $memory_pins {
    lassign $entry pin net_name
    set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    regexp {u_table_[ab]([0-3])} $pin_name -> pair
    set miss 0.0
    set line [format "cts: pass %d %-28s" $pass $pin_name]
    foreach corner {slow fast} latency [list $::partition_latency $::partition_latency_fast] {
      set after [expr {[corner_arrival $pin_name $corner] - [corner_arrival u_pair$pair/clk $corner] - $latency}]
      set miss [expr {max($miss, -$after, $after - 0.5)}]
      dict set misses $pin $corner $after
      append line [format " %s %+.3f ns" $corner $after]
    }
    dict set misses $pin miss $miss
    puts "$line after its window registers"
  }
  return $misses
}
set sources [dict create]
foreach entry $memory_pins {
  lassign $entry pin net_name
  if {![regexp {u_table_[ab]([0-3])} [[$pin getInst] getName] -> pair]} {
    error "cts: no partition for [[$pin getInst] getName]"
  }
  set targets [dict create slow [expr {[corner_arrival u_pair$pair/clk slow] + $::partition_latency + 0.25}] \
    fast [expr {[corner_arrival u_pair$pair/clk fast] + $::partition_latency_fast + 0.25}]]
  dict set sources $pin [hang_memory_clock $pin $targets {slow 0.0 fast 0.0}]
}
set first [judge_memory_clocks $memory_pins 1]
set moved {}
foreach entry $memory_pins {
  lassign $entry pin net_name
  if {[dict get $first $pin miss] <= -0.05} {
    continue
  }
  regexp {u_table_[ab]([0-3])} [[$pin getInst] getName] -> pair
  set targets [dict create slow [expr {[corner_arrival u_pair$pair/clk slow] + $::partition_latency + 0.25}] \
    fast [expr {[corner_arrival u_pair$pair/clk fast] + $::partition_latency_fast + 0.25}]]
  set corrections [dict create slow [expr {[dict get $first $pin slow] - 0.25}] fast [expr {[dict get $first $pin fast] - 0.25}]]
  hang_memory_clock $pin $targets $corrections
  lappend moved $pin
}
if {[llength $moved]} {
  set second [judge_memory_clocks $memory_pins 2]
  set restored 0
  foreach pin $moved {
    if {[dict get $second $pin miss] > [dict get $first $pin miss]} {
      hang_memory_on $pin [dict get $sources $pin]
      incr restored
    }
  }
  if {$restored} {
    judge_memory_clocks $memory_pins 3
  }
}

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
