# Flat hierarchy loading

set level $::env(LEVEL)
set session_dir $::env(SESSION_DIR)
set results [open $session_dir/results.txt w]
puts "flat_load: $level at the $::env(CORNER) corner in mode $::env(MODE)"

# Read the corner's cells and the SRAM view
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# Read the netlists and link
if {$::env(PARTITION_COPIES) > 0} {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $level

# Find the partition copies
set copies [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
if {[llength $copies] != $::env(PARTITION_COPIES)} {
  error "expected $::env(PARTITION_COPIES) copies of $::env(PARTITION) in $level, found [llength $copies]"
}
foreach copy $copies {
  set copy_cells([get_full_name $copy]) 0
}

# Refuse cells without a timing view
# Taps, fill and decap link as black boxes. Any other black box would cut its paths out of the timing without a message.
set unmodeled {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_count
  set name [get_full_name $cell]
  set copy [lindex [split $name /] 0]
  if {[info exists copy_cells($copy)]} {
    incr copy_cells($copy)
  }
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {[regexp {^sky130_\w+__(tap|fill|decap)} $master]} continue
  lappend unmodeled "$name ($master)"
}
if {[llength $unmodeled]} {
  error "[llength $unmodeled] cells have no timing view, for example [lrange $unmodeled 0 4]"
}
puts "flat_load: $leaf_count leaf cells linked"

# Require equal copies
foreach copy [array names copy_cells] {
  puts "flat_load: $copy holds $copy_cells($copy) leaf cells"
  if {$copy_cells($copy) == 0 || $copy_cells($copy) != [lindex [array get copy_cells] 1]} {
    error "every copy must hold the same number of leaf cells, and more than none: [array get copy_cells]"
  }
}

# Read the parasitics of every copy
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  puts "flat_load: reading $::env(PARTITION_SPEF) into [get_full_name $copy]"
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}

# Refuse nets without parasitics
# Drivers of nets without loads (unused adder outputs) carry no parasitics and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set missing {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> expected(unannotated)]} {
    set section unannotated
    set listed(unannotated) 0
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> expected(partial)]} {
    set section partial
    set listed(partial) 0
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    incr listed($section)
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "cannot find the unannotated driver $name"
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend missing $name
    }
  } elseif {[string trim $line] ne "" && ($section eq "" || ![regexp {^  \S+$} $line])} {
    error "cannot parse the parasitic annotation line '$line'"
  }
}
foreach section {unannotated partial} {
  if {![info exists listed($section)] || $listed($section) != $expected($section)} {
    error "the parasitic annotation report does not list its $section drivers"
  }
}
if {[llength $missing] || [llength $partial]} {
  error "[llength $missing] loaded nets have no parasitics and [llength $partial] are annotated in part, for example [lrange [concat $missing $partial] 0 4]"
}
puts "flat_load: every loaded net has parasitics"

# Read the mode's constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
foreach sdc_file $::env(MODE_SDC) {
  puts "flat_load: reading $sdc_file"
  read_sdc $sdc_file
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}
puts $results "cells $leaf_count"
puts $results "copies [llength $copies]"
