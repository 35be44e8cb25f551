# Top placement groups: hold the router at the west end and the merger at the east end
#
# Without groups the placer spread the router lists' crossbar over the west
# end and the north channel and split the merger and the table ports across
# the partition row. About 400 nets then crossed the row straight over the
# partitions, where only met5 runs and only east-west, and two thirds of the
# global route's overflow lay over the partitions and memory a0 (run top-8,
# trial t2 read from its congestion report).
#
# Only registers keep their module's name in the flat netlist. A fence that
# held only the merger's registers kept global placement from converging
# (run top-5), so each combinational cell is labelled here with the group of
# the registers that it feeds, by majority, and a cell that feeds only macros
# or ports takes the group of its drivers.

# Modules of each fenced group, by the first name of the register's path
set ::fence_modules {
  west {u_port_in g_list u_table_engine u_ring_head u_ring_control u_ring_status u_snapshot u_main_reset u_ring_reset}
  east {u_merger u_passthrough}
}

# Sequential cells by master name: flops, scan flops, latches and clock gates
proc fence_is_sequential {master} {
  return [regexp {__(s?e?df|dlx|dlr|sdlclkp|dlclkp)} [$master getName]]
}

# Group of a register from the first name of its path; "other" when no group takes its module
proc fence_register_group {name} {
  if {![regexp {^([A-Za-z0-9_]+)} $name -> base]} {
    return other
  }
  foreach {group modules} $::fence_modules {
    if {$base in $modules} {
      return $group
    }
  }
  return other
}

# Label of a cell: the fence group, "other", or "" when nothing decides
proc fence_label {inst} {
  if {[info exists ::fence_label_of($inst)]} {
    return $::fence_label_of($inst)
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[fence_is_sequential $master]} {
    set ::fence_label_of($inst) [fence_register_group [$inst getName]]
    return $::fence_label_of($inst)
  }
  # Mark the cell while its fanout is read, so that a loop ends here
  set ::fence_label_of($inst) ""
  set votes [dict create]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set label [fence_label [$sink getInst]]
      if {$label ne ""} {
        dict incr votes $label
      }
    }
  }
  set ::fence_label_of($inst) [fence_majority $votes]
  return $::fence_label_of($inst)
}

# The label with the most votes, or "" for none or a tie
proc fence_majority {votes} {
  set best ""
  set best_count 0
  set tie 0
  dict for {label count} $votes {
    if {$count > $best_count} {
      set best $label
      set best_count $count
      set tie 0
    } elseif {$count == $best_count} {
      set tie 1
    }
  }
  return [expr {$tie ? "" : $best}]
}

# Label every standard cell, then give undecided cells their drivers' label
proc fence_label_cells {block} {
  array unset ::fence_label_of
  interp recursionlimit {} 20000
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    fence_label $inst
    lappend cells $inst
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    foreach inst $cells {
      if {$::fence_label_of($inst) ne ""} {
        continue
      }
      set votes [dict create]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set label [fence_label [$driver getInst]]
            if {$label ne ""} {
              dict incr votes $label
            }
          }
        }
      }
      set label [fence_majority $votes]
      if {$label ne ""} {
        set ::fence_label_of($inst) $label
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $cells
}

# Create an exclusive fence for each group and put its cells in it
# fences: dict of group -> {x1 y1 x2 y2} in microns. Returns a report line per group.
proc fence_create {block fences} {
  set dbu [$block getDbUnitsPerMicron]
  set cells [fence_label_cells $block]
  set area [dict create]
  set count [dict create]
  set region_of [dict create]
  dict for {group box} $fences {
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
    dict set region_of $group [odb::dbGroup_create $region fence_$group]
    dict set area $group 0.0
    dict set count $group 0
  }
  dict set count other 0
  dict set count free 0
  foreach inst $cells {
    set label $::fence_label_of($inst)
    if {[dict exists $region_of $label]} {
      [dict get $region_of $label] addInst $inst
      set master [$inst getMaster]
      dict set area $label [expr {[dict get $area $label] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      dict incr count $label
    } elseif {$label eq "other"} {
      dict incr count other
    } else {
      dict incr count free
    }
  }
  set lines {}
  dict for {group box} $fences {
    lassign $box x1 y1 x2 y2
    set fence_area [expr {($x2 - $x1) * ($y2 - $y1)}]
    lappend lines [format "groups: %-5s %6d cells, %8.0f um2 of cells in %8.0f um2 (%.1f%%)" $group \
      [dict get $count $group] [dict get $area $group] $fence_area [expr {100.0 * [dict get $area $group] / $fence_area}]]
  }
  lappend lines [format "groups: %6d cells of other modules and %6d undecided stay free" [dict get $count other] [dict get $count free]]
  return $lines
}

# Put cells that stand inside a fence but belong to no region into it
# Repair, tie and clock-tree cells join no region, and legalisation would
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
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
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
  return $adopted
}
