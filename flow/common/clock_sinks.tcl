# Clock sink placement on the tree

# Find the driver of a net
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Move registers off upper tree levels onto the nearest leaf
# The tree builder leaves a few registers on nets that also drive clock buffers. Such a register sees the slow edge of a long net and arrives early, so it moves to the nearest leaf net below the same root. Clock gates and macros stay where the tree put them.
proc move_stray_sinks {} {
  set block [ord::get_db_block]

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

# Move each clock gate to the middle of the registers that it clocks
# The placer puts a clock gate beside its enable logic, and the tree builder
# roots the gate's own tree at the middle of its registers, so the gate drove
# up to 0.33 pF of wire with a 1.46 ns slew, and its branch set the latency
# that every other branch was padded to (run top-7's placement, slow corner).
# Run before the trees are built; a detailed placement legalizes the moves.
proc center_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  set distance 0.0
  foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {round($sum_x / $count)}]
    set new_y [expr {round($sum_y / $count)}]
    set distance [expr {$distance + abs($new_x - $old_x) + abs($new_y - $old_y)}]
    $inst setLocation $new_x $new_y
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock gates: %d moved to the middle of their registers, %.0f um in all" $moved [expr {$distance / $dbu}]]
}

# Take out the tree builder's surplus delay buffers
# The builder pads every branch to its latest one with delay buffers, and
# behind clock gates it overshoots: at the top, table-port registers came
# 1.1 ns after the latest unpadded branch, and the sinks spread over 1.9 ns
# (run top-7's placement with clkbuf_8 and clkbuf_16, slow corner). Each
# round times the tree at the slow corner, takes the latest arrival among
# sinks behind no delay buffer as the target, and removes one delay buffer
# from each chain whose sinks all stay above target - low after it and some
# of which lie above target + high. A partition's clock pin counts with its
# own latency. Rounds end when nothing is removed.
proc trim_delay_buffers {partition_latency low high {rounds 12}} {
  set block [ord::get_db_block]

  proc slow_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk slow]} {
      return ""
    }
    return [expr {[dict get $arrivals clk slow] * 1e9}]
  }
  # Sinks below a net: registers and partition clock pins, through buffers and gates
  proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match *clkbuf* $name] || [string match *dlclkp* $name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[$master isSequential] || $name eq "spr_pair"} {
          lappend sinks $pin
        }
      }
    }
    return $sinks
  }

  set removed_total 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    # Arrival of every sink, and the count of delay buffers above it
    set arrival [dict create]
    set target -1e9
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] && [$master getName] ne "spr_pair"} {
        continue
      }
      if {[string match *dlclkp* [$master getName]]} {
        continue
      }
      set clock_pin [$inst findITerm [expr {[$master getName] eq "spr_pair" ? "clk" : "CLK"}]]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set pin_name "[$inst getName]/[[$clock_pin getMTerm] getName]"
      set value [slow_arrival $pin_name]
      if {$value eq ""} {
        continue
      }
      if {[$master getName] eq "spr_pair"} {
        set value [expr {$value + $partition_latency}]
      }
      dict set arrival $clock_pin $value
      set net [$clock_pin getNet]
      set padded 0
      for {set hops 0} {$hops < 64} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        if {[string match delaybuf* [[$driver getInst] getName]]} {
          set padded 1
          break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
          set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      if {!$padded && $value > $target} {
        set target $value
      }
    }
    # Mark the delay buffers to remove, one per chain
    set taken {}
    set marked {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set sinks [sinks_below [$output getNet]]
      set known {}
      foreach pin $sinks {
        if {[dict exists $arrival $pin]} {
          lappend known [dict get $arrival $pin]
        }
      }
      if {![llength $known]} {
        continue
      }
      set known [lsort -real $known]
      set delay [expr {[slow_arrival [$inst getName]/X] - [slow_arrival [$inst getName]/A]}]
      if {[lindex $known end] <= $target + $high || [lindex $known 0] - $delay < $target - $low} {
        continue
      }
      set overlap 0
      foreach pin $sinks {
        if {[dict exists $taken $pin]} {
          set overlap 1
          break
        }
      }
      if {$overlap} {
        continue
      }
      foreach pin $sinks {
        dict set taken $pin 1
      }
      lappend marked $inst
    }
    # Bypass and remove them
    foreach inst $marked {
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      foreach pin [$output_net getITerms] {
        if {[$pin getInst] eq $inst} {
          continue
        }
        $pin disconnect
        $pin connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    puts [format "delay buffers: round %d, target %.3f ns, %d removed" $round $target [llength $marked]]
    incr removed_total [llength $marked]
    if {![llength $marked]} {
      break
    }
  }
  puts "delay buffers: $removed_total removed in all"
}

# Give heavy leaf nets the strongest clock buffer
# A leaf behind a clock gate drove 25 registers from a clkbuf_8 and read a
# clock slew of 151.95 ps at the typical corner against the 150 ps limit
# (run pair-8, u_resolver/point_position[26]). Every leaf buffer that drives
# more than max_sinks clock pins becomes the given master; a detailed
# placement legalizes the wider cells.
proc upsize_heavy_leaves {max_sinks strong_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $strong_master]
  if {$master eq "NULL"} {
    error "clock_sinks: no master $strong_master"
  }
  set upsized 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *__clkbuf_* $name] || $name eq $strong_master} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > $max_sinks} {
      $inst swapMaster $master
      incr upsized
    }
  }
  puts "clock_sinks: $upsized leaf buffers with more than $max_sinks sinks became $strong_master"
  return $upsized
}
