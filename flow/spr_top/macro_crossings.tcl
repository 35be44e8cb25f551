# Global routes across a macro
#
# Over a macro the global router has only met5, which runs east-west, since
# open_macros (macro_cover.tcl) walls met1 to met4 over the whole outline.
# A net whose ends lie north and south of a memory or partition therefore
# has no legal way across it and must go round through a gap beside it.
# Where the gaps are full, the router, which finishes with congestion
# (-allow_congestion), may route such a net straight across on met4 as
# overflow, and the detailed router then runs it through the macro's own
# metal: in run top-28, a repeater net of table port 1, from the repeater
# beside u_table_a1's dout0 pins on the memory's north edge to one at
# u_pair1's north edge, ran on met4 through 60 routing cells inside the
# memory (60 of the 145 congestion markers of the route after repair), and
# its detailed route gave met2 and met3 shorts inside the memory, with the
# DRC and LVS faults that follow.
#
# macro_crossings lists, from the current global routes, each net with a
# guide on met1 to met4 that runs over min_length um inside a macro's
# outline shrunk by one routing cell (the cells at the macro's own pins are
# thus left out), and that has no pin on that macro. split_macro_crossings
# gives each such net a buf_16 in the gap beside the macro at the side
# nearer the crossing, half way along the macro's edge, and moves the loads
# that lie beyond the macro from the driver onto it, so that each of the
# two nets runs round the macro. route_round_macros runs both, legalizes
# the new buffers alone and routes the changed nets again incrementally,
# then lists what still crosses a macro; it returns a report line.

set ::crossing_layers {met1 met2 met3 met4}

# Return {net macro length} for each net routed across a macro
proc macro_crossings {min_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(6.9 * $dbu)}]
  set limit [expr {$min_length * $dbu}]
  set macros {}
  # open_macros has made the macros COVER by the time this runs
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {BLOCK COVER}} {
      set box [$inst getBBox]
      lappend macros [list $inst [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  if {[llength $macros] == 0} {
    error "macro_crossings: the design has no macro"
  }
  set file [file join $::env(TOP_BUILD) macro_crossings.guide]
  write_guides $file
  set stream [open $file]
  set lengths [dict create]
  set net ""
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
      set net [lindex $fields 0]
      continue
    }
    if {[llength $fields] != 5 || [lindex $fields 4] ni $::crossing_layers} {
      continue
    }
    lassign $fields x1 y1 x2 y2
    foreach entry $macros {
      lassign $entry inst mx1 my1 mx2 my2
      set ix1 [expr {max($x1, $mx1)}]
      set iy1 [expr {max($y1, $my1)}]
      set ix2 [expr {min($x2, $mx2)}]
      set iy2 [expr {min($y2, $my2)}]
      if {$ix1 < $ix2 && $iy1 < $iy2} {
        dict incr lengths [list $net [$inst getName]] [expr {max($ix2 - $ix1, $iy2 - $iy1)}]
      }
    }
  }
  close $stream
  file delete $file
  set found {}
  dict for {key length} $lengths {
    lassign $key net_name macro_name
    if {$length <= $limit} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "macro_crossings: the guides name $net_name, which is no net"
    }
    set own 0
    foreach pin [$net getITerms] {
      if {[[$pin getInst] getName] eq $macro_name} {
        set own 1
      }
    }
    if {!$own} {
      lappend found [list $net [$block findInst $macro_name] [expr {$length / double($dbu)}]]
    }
  }
  return $found
}

# Put a buffer beside each macro that a net crosses; returns a report line
proc split_macro_crossings {crossings} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  if {$master eq "NULL" || $master eq ""} {
    error "split_macro_crossings: no master sky130_fd_sc_hd__buf_16"
  }
  set gap [expr {round(15.0 * $dbu)}]
  set split 0
  set names {}
  foreach crossing $crossings {
    lassign $crossing net macro length
    set box [$macro getBBox]
    set mx1 [$box xMin]
    set my1 [$box yMin]
    set mx2 [$box xMax]
    set my2 [$box yMax]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "split_macro_crossings: [$net getName] has no driver cell"
    }
    lassign [$driver getAvgXY] found dx dy
    # The loads beyond the macro, seen from the driver
    set far {}
    set sum_x 0
    foreach pin [$net getITerms] {
      if {$pin eq $driver || ![$pin isInputSignal]} {
        continue
      }
      lassign [$pin getAvgXY] found lx ly
      if {($dy < $my1 && $ly > $my2) || ($dy > $my2 && $ly < $my1)
          || ($dx < $mx1 && $lx > $mx2) || ($dx > $mx2 && $lx < $mx1)} {
        lappend far $pin
        set sum_x [expr {$sum_x + $lx}]
      }
    }
    if {[llength $far] == 0} {
      puts "split_macro_crossings: [$net getName] crosses [$macro getName] with no load beyond it"
      continue
    }
    # North-south crossings go round by the nearer side, east-west ones by
    # the nearer of the north and south edges
    if {($dy < $my1 || $dy > $my2) && $dx > $mx1 && $dx < $mx2} {
      set cx [expr {($dx + $sum_x / [llength $far]) / 2}]
      if {$cx - $mx1 < $mx2 - $cx} {
        set x [expr {$mx1 - $gap - [$master getWidth]}]
      } else {
        set x [expr {$mx2 + $gap}]
      }
      set y [expr {($my1 + $my2) / 2}]
    } else {
      set x [expr {($mx1 + $mx2) / 2}]
      set y [expr {$dy < ($my1 + $my2) / 2 ? $my1 - $gap - [$master getHeight] : $my2 + $gap}]
    }
    regsub -all {[^A-Za-z0-9]+} "[$macro getName]_[$net getName]" _ base
    set base crossbuf_[string trim $base _]
    set buffer [odb::dbInst_create $block $master $base]
    if {$buffer eq "NULL" || $buffer eq ""} {
      error "split_macro_crossings: could not create $base"
    }
    set out [odb::dbNet_create $block ${base}_n]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach pin $far {
      $pin disconnect
      $pin connect $out
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend names [format "%s over %s (%.0f um)" [$net getName] [$macro getName] $length]
    incr split
  }
  global_connect
  return "macro crossings: $split nets routed across a macro got a buf_16 beside it[expr {$split ? ": [join $names {, }]" : ""}]"
}

# Split the crossings, legalize the new buffers and route again
proc route_round_macros {min_length} {
  set block [ord::get_db_block]
  set crossings [macro_crossings $min_length]
  if {[llength $crossings] == 0} {
    return "macro crossings: no net routed over $min_length um across a macro"
  }
  global_route -start_incremental -allow_congestion -congestion_iterations 5
  set report [split_macro_crossings $crossings]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match crossbuf_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  set left {}
  foreach crossing [macro_crossings $min_length] {
    lassign $crossing net macro length
    lappend left [format "%s over %s (%.0f um)" [$net getName] [$macro getName] $length]
  }
  return "$report; [llength $left] still cross[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
}
