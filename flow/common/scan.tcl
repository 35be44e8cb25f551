# Scan flops and chains

# Find a flip-flop master's scan twin, or NULL
proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix rest]} {
    return NULL
  }
  return [[ord::get_db] findMaster "${prefix}s$rest"]
}

# Swap every flip-flop for its scan twin
# scan_replace picks the twin with an inverted output too (sdfrbp for dfrtp), which is 12% larger, so the swap is done here by name.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__e?df} [$master getName]]} continue
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      error "scan: [$master getName] has no scan twin ([$inst getName])"
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orient
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: swapped $swapped flip-flops for scan flip-flops"
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Tell whether a flop's data comes straight from a flop on another clock
proc is_synchronizer_first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [[$iterm getInst] findITerm CLK]
    if {$source ne "NULL" && [clock_port $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# Order flops column by column, alternating up and down
proc serpentine {flops column_width} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * $micron))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch one clock's scan flops into chains by location
# The flops are split into horizontal bands of equal count, one band a chain, from the west edge's scan_in pin to the east edge's scan_out pin.
proc stitch_scan_chains {clock chains} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    set select [$inst findITerm SCE]
    if {$select eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[clock_port [$inst findITerm CLK]] ne $clock} continue
    lappend flops [list [lindex [$inst getLocation] 1] $inst]
  }
  set count [llength $flops]
  if {$count < [llength $chains]} {
    error "scan: $count flops on $clock for [llength $chains] chains"
  }
  set by_height {}
  foreach item [lsort -integer -index 0 $flops] {
    lappend by_height [lindex $item 1]
  }

  set first 0
  set band 0
  foreach chain $chains {
    incr band
    set last [expr {($count * $band) / [llength $chains] - 1}]
    set order [serpentine [lrange $by_height $first $last] 20]
    set first [expr {$last + 1}]

    # End the chain away from a synchronizer's first stage
    if {[is_synchronizer_first_stage [lindex $order end] $clock]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # Connect enables and the shift path
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $source
      set output [$inst findITerm Q]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_[$inst getId]_q"]
        $output connect $source
      }
    }

    # Drive the scan output from the last flop
    # The RTL ties the output low through a tie cell and a port buffer. The buffer is kept as the port's driver, and the tie cell goes once nothing else uses it.
    connect_scan_output [$block findBTerm "scan_out\[$chain\]"] $source
    puts "scan: chain $chain on $clock has [llength $order] flops"
  }
}

# Drive a scan output port through a buffer from a chain's last net
proc connect_scan_output {port source} {
  set block [ord::get_db_block]
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$inst ne "" && [regexp {__buf_} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set tie ""
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "scan_out_buffer_[$port getId]"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
  }
  if {$tie ne "" && [llength [$tie getITerms]] == 1} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    if {[regexp {__conb_} [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $tie
    }
  }
}
