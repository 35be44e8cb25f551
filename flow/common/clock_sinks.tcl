# Clock sink placement on the tree

# Move registers off upper tree levels onto the nearest leaf
# The tree builder leaves a few registers on nets that also drive clock buffers. Such a register sees the slow edge of a long net and arrives early, so it moves to the nearest leaf net below the same root. Clock gates and macros stay where the tree put them.
proc move_stray_sinks {} {
  set block [ord::get_db_block]

  # Find the driver of a net
  proc net_driver {net} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        return $pin
      }
    }
    return ""
  }

  # Sort the clock nets into leaves and upper levels by root
  set leaves {}
  set strays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set root $net
    set hops 0
    while {$hops < 32} {
      set root_driver [net_driver $root]
      if {$root_driver eq "" || ![string match *clkbuf* [[[$root_driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$root_driver getInst] findITerm A]
      if {[$input getNet] eq "NULL"} {
        break
      }
      set root [$input getNet]
      incr hops
    }
    set buffers 0
    set registers {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[string match *clkbuf* [$master getName]]} {
        incr buffers
      } elseif {![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
        lappend registers $pin
      }
    }
    if {$buffers == 0 && [llength $registers]} {
      dict lappend leaves [$root getName] $net
    } else {
      foreach pin $registers {
        dict lappend strays [$root getName] $pin
      }
    }
  }

  # Move each stray register to the nearest leaf of its root
  set moved 0
  dict for {root pins} $strays {
    if {![dict exists $leaves $root]} {
      puts "clock_sinks: [llength $pins] registers under $root have no leaf to move to"
      continue
    }
    foreach pin $pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      set nearest ""
      set nearest_distance 1e30
      foreach leaf [dict get $leaves $root] {
        lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      $pin disconnect
      $pin connect $nearest
      incr moved
    }
  }
  puts "clock_sinks: moved $moved registers onto leaf nets"
}
