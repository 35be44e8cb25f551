# Top placement groups

# Create an exclusive fence for each unit and put its cells in it
# fences: dict of group -> {prefix {x1 y1 x2 y2}}, where prefix starts the
# names of the unit's cells (the unit's instance path and a slash) and the box
# is in microns. Returns a report line for each group.
proc fence_create {block fences} {
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  dict for {group entry} $fences {
    lassign $entry prefix box
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block fence_$group]
    if {$region eq "NULL"} {
      error "groups: region fence_$group could not be created"
    }
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]

    # The placers read a region through a group: cells that were only put in
    # the region were placed as if it did not exist (trial f1 of top-9).
    set fence [odb::dbGroup_create $region fence_$group]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] != 0} {
        continue
      }
      $fence addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
    if {$count == 0} {
      error "groups: no cell starts with $prefix"
    }
    set fence_area [expr {($x2 - $x1) * ($y2 - $y1)}]
    lappend lines [format "groups: %-8s %6d cells, %8.0f um2 of cells in %8.0f um2 (%.1f%%) at %.0f %.0f %.0f %.0f" \
      $group $count $area $fence_area [expr {100.0 * $area / $fence_area}] $x1 $y1 $x2 $y2]
  }
  return $lines
}

# Area of the cells whose names start with a prefix, in um2
proc fence_cell_area {block prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Put cells that stand inside a fence but belong to no region into it
# Repair, tie, clock-tree and antenna cells join no region, and legalisation would
# move them out of an exclusive fence. Run before each detailed placement.
proc fence_adopt_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return 0
  }
  set adopted 0
  # Trial option: keep the padded tie cells out of the fences (TOP_TIES_OUT).
  # With spread fences the detailed placer still crashed in its group
  # placement (trial t28 of top-18).
  set ties_out [expr {[info exists ::env(TOP_TIES_OUT)] && $::env(TOP_TIES_OUT)}]
  foreach inst [$block getInsts] {
    if {$ties_out && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      continue
    }
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL} || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "groups: $adopted cells inside a fence joined its group"

  # Pull members at a fence's edge one row inside
  # The detailed placer's search for a member that stands on or over its
  # fence's edge can fail, and one failure hands the whole group to its
  # corner placement, which stopped with DPL-0017 (trials t41 and t42).
  set margin [[[lindex [$block getRows] 0] getSite] getHeight]
  set pulled 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set x1 [expr {[$box xMin] + $margin}]
    set y1 [expr {[$box yMin] + $margin}]
    set x2 [expr {[$box xMax] - $margin}]
    set y2 [expr {[$box yMax] - $margin}]
    foreach inst [$group getInsts] {
      if {[$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set new_x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
      set new_y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr pulled
      }
    }
  }
  puts "groups: $pulled members pulled inside their fence's edge"
  fence_report_strays
  return $adopted
}

# Report the unit's cells that stand outside its fence
# A cell that carries a fenced unit's name but joined no group is placed
# outside the fence, and its nets leave the fence and come back.
proc fence_report_strays {} {
  set block [ord::get_db_block]
  set prefixes {}
  foreach group [$block getGroups] {
    set name [$group getName]
    if {[regexp {^fence_list(\d)$} $name -> list]} {
      dict set prefixes "g_list\[$list\].u_list/" $name
    } elseif {[regexp {^fence_(merger|port_in)$} $name -> unit]} {
      dict set prefixes "u_$unit/" $name
    }
  }
  set strays [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    dict for {prefix group} $prefixes {
      if {[string first $prefix $name] == 0} {
        dict incr strays $group
        break
      }
    }
  }
  dict for {group count} $strays {
    puts "groups: $count cells of $group stand outside it"
  }
}

# Trial option: legalize without the tie cells' padding (TOP_DPL_NO_TIE_PAD)
# With the tie cells' padding set, the detailed placer crashed in its padding
# check on spread fences (signal 11, trials t24 to t29 of top-18), also with
# every other cell held, and it did not without the padding. A trial that
# judges the routes of spread fences leaves the padding off, so its tie
# cells may break npc.2.
if {[info exists ::env(TOP_DPL_NO_TIE_PAD)] && $::env(TOP_DPL_NO_TIE_PAD) && [info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    stock_detailed_placement {*}$args
  }
}
