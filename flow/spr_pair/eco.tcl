# Partition ECO on the routed database: slew and capacitance on extracted parasitics
#
# The detailed route's antenna round adds diodes and detours after the last
# slew repair, and 94 pins then missed the 0.75 ns slew limit at the slow
# corner (run pair-8). The stage extracts the routed wires in a session of
# its own, repairs slew and capacitance on them, moves only the new and
# resized cells, reroutes the nets whose pins changed, and repairs antennas
# once more. When nothing is to repair, the database is written unchanged.
#
# Extraction in this session rewrote the routed wires with short and virtual
# segments, and the router then refused 1,692 untouched nets (DRT-1010) in
# an earlier form of this stage that extracted here.

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl
# A trial may run the stage in a folder of its own.
if {[info exists ::env(PAIR_TRIAL_BUILD)]} {
  set build_dir $::env(PAIR_TRIAL_BUILD)
}

read_db $build_dir/8_droute.odb
source flow/common/corners.tcl
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints sdc/spr_pair.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Extract a database in a session of its own and load its parasitics
proc eco_extract {db} {
  global build_dir
  set spef $build_dir/8_eco_[file rootname [file tail $db]].spef
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_splash -exit -threads 4 \
    -log $build_dir/logs/8_eco_extract.log flow/spr_pair/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
}

# Count slew and capacitance misses on the extracted wires
proc eco_misses {} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "eco: $slew slew and $cap capacitance misses"
  return [expr {$slew + $cap}]
}

# Every net's pins, by name
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach pin [$net getITerms] {
      lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
      lappend names [$port getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Every cell's master, place and orientation, by name
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Take the wires off nets whose stored wires hold short or virtual segments
# The detailed route writes none. They came from extraction in this session
# (1,692 nets on pair-9), which the stage no longer does; the guard stays so
# that any such net is routed again from its guide rather than refused.
proc eco_take_off_odd_wires {} {
  set block [ord::get_db_block]
  set odd 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
        odb::dbWire_destroy $wire
        incr odd
        break
      }
    }
  }
  puts "eco: wires taken off $odd nets with short or virtual segments"
  return $odd
}

# Route in detail, taking the wires off nets that the router cannot read
# The rest of the refused nets are taken from the router's own errors.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  eco_take_off_odd_wires
  for {set attempt 0} {$attempt < 30} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::redirectStringEnd]
    puts $text
    if {!$failed} {
      return
    }
    set nets [dict create]
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)\s*$} $text] {
      dict set nets $name 1
    }
    if {[dict size $nets] == 0} {
      error "eco: detailed route failed: $message"
    }
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: detailed route failed on $name, which has no wire to take off"
      }
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires taken off [dict size $nets] nets that the router could not read"
  }
  error "eco: detailed route still failing after $attempt attempts"
}

set route_args [list \
  -output_drc $build_dir/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10]
# Upsize the drivers of the pins that miss the slew or capacitance limit
# Only sizes change, so each net keeps its extracted wires and the timer
# judges every new size on them; the larger cells then move only as far as
# legalization needs. Each pass takes a driver one size up in its family.
proc eco_upsize {} {
  set block [ord::get_db_block]
  set resized [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set slash [string last "/" $name]
      if {$slash < 0} {
        continue
      }
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell $inst_name for the miss on $name"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          dict set drivers [[$pin getInst] getName] [$pin getInst]
        }
      }
    }
    set grown 0
    set stuck [dict create]
    dict for {name driver} $drivers {
      set master [[$driver getMaster] getName]
      if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        continue
      }
      set next ""
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          set candidate_name [$candidate getName]
          if {[regexp "^[string map {. \\.} $family](\\d+)\$" $candidate_name -> candidate_size]
              && $candidate_size > $size && ($next eq "" || $candidate_size < [lindex $next 1])
              && [get_lib_cells -quiet */$candidate_name] ne ""} {
            set next [list $candidate $candidate_size]
          }
        }
      }
      if {$next ne ""} {
        $driver swapMaster [lindex $next 0]
        dict set resized $name 1
        incr grown
      } else {
        dict set stuck $name $driver
      }
    }
    puts "eco: upsize pass $pass, [dict size $drivers] drivers, $grown grown"
    if {$grown == 0} {
      break
    }
  }
  puts "eco: [dict size $resized] drivers upsized"

  # Put a buffer after each driver that has no larger size
  # On pair-9's route a scan flip-flop (sdfxtp_4) drove a long net to an
  # output buffer, and repair_design left its 0.83 ns slew alone.
  set buffered 0
  set units [expr {double([$block getDbUnitsPerMicron])}]
  dict for {name driver} $stuck {
    foreach pin [$driver getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [sta::find_net [[$pin getNet] getName]]
      set location [$driver getLocation]
      insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name eco_slew \
        -location [list [expr {[lindex $location 0] / $units}] [expr {[lindex $location 1] / $units}]]
      incr buffered
    }
  }
  puts "eco: $buffered buffers after drivers with no larger size"
}

# Apply one edit to the routed database and route what it changed
# The edit runs between incremental global routes. Only new and resized
# cells are legalized; every net on such a cell, and every net whose pins
# changed (a removed buffer joins two routed nets), loses its wires and is
# routed again.
proc eco_apply {what edit} {
  global route_args
  set block [ord::get_db_block]
  global_route -start_incremental -allow_congestion
  set before [eco_cells $block]
  set pins_before [eco_net_pins $block]
  uplevel #0 $edit

  # Move only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every cell that is new or whose master, place or orientation changed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }

  # Take the wires off the nets to route again
  set nets [dict create]
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name [$block findNet $name]
    }
  }
  set nets [dict values $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $what, [llength $changed] new or resized cells, [llength $nets] nets rerouted"
  global_connect
  global_route -end_incremental -allow_congestion
  eco_detailed_route $route_args
}

# Repair in rounds until nothing is left, at most three
# Each round upsizes drivers on the extracted wires and buffers those that
# have no larger size, then routes what changed and is extracted again.
# repair_design served badly here: a net that it splits has no extracted
# wires, and on pair-9's route it drove a 435 um output net with a
# clkbuf_1 (5.3 ns slew) and left 111 misses for 89. Upsizing alone took
# those 111 to 3 before routing.
eco_extract $build_dir/8_droute.odb
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/8_eco_before_misses.rpt
set first [eco_misses]
set left $first
for {set round 0} {$round < 3 && $left > 0} {incr round} {
  eco_apply "round $round, slew and capacitance repair" {
    eco_upsize
  }
  # Repair the antennas of the rerouted nets the same way
  # A repair outside the incremental route left the router's guides
  # congested (DRT-0352) in an earlier form of this stage.
  for {set antenna 0} {$antenna < 3 && [check_antennas]} {incr antenna} {
    eco_apply "round $round, antenna repair $antenna" {
      repair_antennas
    }
  }
  if {![design_is_routed]} {
    error "eco: the partition has unrouted nets"
  }
  write_db $build_dir/8_eco_round$round.odb
  eco_extract $build_dir/8_eco_round$round.odb
  set left [eco_misses]
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/8_eco_round${round}_misses.rpt
}

# Keep the detailed route where the ECO made it worse
if {$left > $first} {
  puts "eco: $left misses after the ECO against $first before, so the detailed route is kept unchanged"
  file copy -force $build_dir/8_droute.odb $build_dir/8_eco.odb
  exit
}
check_antennas -report_file $build_dir/reports/8_eco_antennas.rpt
check_placement -verbose
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/8_eco.odb
