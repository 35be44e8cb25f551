# Top placement regions

# Find the partitions, memory rows and core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_memory [$core yMax]
set south_memory [$core yMin]
set memory_east [$core xMin]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "spr_pair"} {
    regexp {u_pair([0-3])} [$inst getName] -> pair
    set pair_box($pair) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match sky130_sram_* $master]} {
    if {[$box yMin] > [$core yMax] / 2} {
      set north_memory [expr {min($north_memory, [$box yMin])}]
    } else {
      set south_memory [expr {max($south_memory, [$box yMax])}]
    }
    set memory_east [expr {max($memory_east, [$box xMax])}]
  }
}

# Seed each group with the registers that keep their module's name
# Flat synthesis names registers by their module, but not the logic between them.
proc seed_group {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_list\[([0-3])\]\.u_list/} $name -> pair] || [regexp {^g_port\[([0-3])\]\.u_table_port/} $name -> pair]} {
    return pair$pair
  }
  if {[string match u_merger/* $name]} {
    return merger
  }
  return ""
}
set seeds {}
foreach inst [$block getInsts] {
  set group [seed_group [$inst getName]]
  if {$group ne ""} {
    dict lappend seeds $group $inst
  }
}

# Take each group's fan-in cones back to named cells, macros and ports
# Only registers and clock gates keep a hierarchical name, so the walk stops at them. A cell in the cones of two groups stays free, so shared logic is placed by the placer alone.
proc fan_in_cells {inst} {
  set found {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}
set owner [dict create]
dict for {group members} $seeds {
  set queue $members
  set seen [dict create]
  foreach inst $members {
    dict set seen [$inst getId] 1
    dict set owner [$inst getId] $group
  }
  while {[llength $queue]} {
    set queue_next {}
    foreach inst $queue {
      foreach driver [fan_in_cells $inst] {
        set id [$driver getId]
        if {[dict exists $seen $id]} {
          continue
        }
        dict set seen $id 1
        if {[[$driver getMaster] isBlock] || [string first / [$driver getName]] >= 0} {
          continue
        }
        if {[dict exists $owner $id] && [dict get $owner $id] ne $group} {
          dict set owner $id shared
        } elseif {![dict exists $owner $id]} {
          dict set owner $id $group
        }
        lappend queue_next $driver
      }
    }
    set queue $queue_next
  }
}

# Give each partition's list and table port the channels in front of it, and the merger the east end
# Each region is one rectangle, since the placer diverged on regions of two boxes. A partition's region spans both channels and the partition between them, and reaches 20 um into the gaps on both sides.
set regions {}
set margin [expr {20 * $dbu}]
for {set pair 0} {$pair < 4} {incr pair} {
  lassign $pair_box($pair) x1 y1 x2 y2
  dict set regions pair$pair [list [list [expr {$x1 - $margin}] $south_memory [expr {$x2 + $margin}] $north_memory]]
}
lassign $pair_box(3) x1 y1 x2 y2
dict set regions merger [list [list [expr {max($x2, $memory_east) + $margin}] [$core yMin] [$core xMax] [$core yMax]]]
dict for {group boxes} $regions {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set members [odb::dbGroup_create $region $group]
  set count 0
  dict for {id name} $owner {
    if {$name eq $group} {
      $members addInst [odb::dbInst_getInst $block $id]
      incr count
    }
  }
  puts "regions: $group holds $count cells"
}
set shared 0
dict for {id name} $owner {
  if {$name eq "shared"} {
    incr shared
  }
}
puts "regions: $shared cells are shared between groups and stay free"
