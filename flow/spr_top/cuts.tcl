# Routing cuts through the partition row

# Take a vertical cut through the middle of each partition
# Every net that crosses such a cut must use a horizontal layer over the
# partition (met5 alone), in the channels above and below it, or over the
# memory rows (met5 alone). The table gives the free tracks of the whole
# cut and of the middle band between the memory rows, the band derated by
# the global router's adjustment, the nets whose pins lie on both sides,
# and the global routes that cross the cut on each layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spr_pair"} {
    set box [$inst getBBox]
    lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]]
  }
}
set cuts [lsort -integer -index 0 $cuts]
set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getName] ne "li1"} {
    lappend horizontal $layer
  }
}
set report [open $report_file w]
puts $report [format "%-8s %8s %6s %6s %6s %7s %6s %8s %7s %6s %6s %6s %6s" cut x_um \
  met1 met3 met5 tracks band derated demand used1 used3 used5 used]

# Find each net's pin span
set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $net]
  }
}

foreach cut $cuts {
  lassign $cut x name

  # Find the middle band between the memory rows at the cut
  set partition [[$block findInst $name] getBBox]
  set band_low [[$block getDieArea] yMin]
  set band_high [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || $x <= [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {[$box yMax] <= [$partition yMin]} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } elseif {[$box yMin] >= [$partition yMax]} {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }

  # Count the free tracks of each horizontal layer at the cut
  # A macro blocks every layer that its abstract obstructs, and a supply
  # rail or strap blocks the tracks within its spacing. The short pads of
  # the grid's via stacks are left out, because a cut that happens to
  # cross a met4 strap would otherwise lose a track at every row.
  set tracks {}
  foreach layer $horizontal {
    set blocked {}
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x <= [$box xMin] || $x >= [$box xMax]} {
        continue
      }
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer} {
          lappend blocked [list [$box yMin] [$box yMax]]
          break
        }
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
            continue
          }
          if {$x >= [$wire xMin] && $x <= [$wire xMax] && [$wire getDX] > 10 * $dbu} {
            lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
          }
        }
      }
    }
    set free 0
    set band_free 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      set open 1
      foreach interval $blocked {
        if {$y > [lindex $interval 0] && $y < [lindex $interval 1]} {
          set open 0
          break
        }
      }
      incr free $open
      if {$y > $band_low && $y < $band_high} {
        incr band_free $open
      }
    }
    dict set tracks [$layer getName] $free
    dict set band_tracks [$layer getName] $band_free
  }
  set total [expr {[dict get $tracks met1] + [dict get $tracks met3] + [dict get $tracks met5]}]
  set band [expr {[dict get $band_tracks met1] + [dict get $band_tracks met3] + [dict get $band_tracks met5]}]
  set derated [expr {round($band * (1.0 - $routing_adjustment))}]

  # Count the nets whose pins lie on both sides
  set demand 0
  set crossing {}
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr demand
      lappend crossing [lindex $span 2]
    }
  }

  # Count the global routes that cross the cut on each layer
  set used {met1 0 met3 0 met5 0}
  foreach net $crossing {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer_name [[$guide getLayer] getName]
      if {[dict exists $used $layer_name] && [$box xMin] < $x && [$box xMax] > $x} {
        dict incr used $layer_name
      }
    }
  }
  set used_total [expr {[dict get $used met1] + [dict get $used met3] + [dict get $used met5]}]
  set line [format "%-8s %8.1f %6d %6d %6d %7d %6d %8d %7d %6d %6d %6d %6d" $name [expr {$x / double($dbu)}] \
    [dict get $tracks met1] [dict get $tracks met3] [dict get $tracks met5] $total $band $derated $demand \
    [dict get $used met1] [dict get $used met3] [dict get $used met5] $used_total]
  puts $report $line
  puts "cuts: $line"
}
close $report
