# Partition ECO on the routed database: slew and capacitance on extracted parasitics
#
# The detailed route's antenna round adds diodes and detours after the last
# slew repair, and 94 pins then missed the 0.75 ns slew limit at the slow
# corner (run pair-8). Each round here extracts the routed wires, repairs
# slew and capacitance, moves only the new and resized cells, reroutes the
# nets whose pins changed, and repairs antennas once more. A round that finds
# nothing to repair ends the stage with the database unchanged.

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

# Extract the routed wires with the kit's maximum rules and load them
# Extraction alone leaves the timer without wires: the parasitics count only
# once written and read back.
proc eco_extract {} {
  global build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $build_dir/8_eco.spef
  read_spef $build_dir/8_eco.spef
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
# After the repair, the router stopped at its first iteration with DRT-1010
# (a non-orthogonal wire) on nets that the ECO had not touched. The detailed
# route holds no short or virtual segment, but after the ECO's edits 1,692
# nets did, and half of the 176 nets that the router refused in pair-9 were
# among them (read with a wire decoder). Those nets are routed again from
# their guides.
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
for {set round 0} {$round < 2} {incr round} {
  eco_extract
  if {[eco_misses] == 0} {
    break
  }
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/8_eco_round${round}_misses.rpt

  # Repair on the extracted wires
  global_route -start_incremental -allow_congestion
  set before [eco_cells $block]
  set pins_before [eco_net_pins $block]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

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

  # Take the wires off every net on a changed cell and every net whose pins
  # changed (a removed buffer joins two routed nets), then route them again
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
  puts "eco: round $round, [llength $changed] new or resized cells, [llength $nets] nets rerouted"
  global_connect
  global_route -end_incremental -allow_congestion
  eco_detailed_route $route_args
  if {[check_antennas]} {
    repair_antennas
    eco_detailed_route $route_args
  }
}
eco_extract
set left [eco_misses]
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/8_eco_misses.rpt
check_antennas -report_file $build_dir/reports/8_eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: the partition has unrouted nets"
}
check_placement -verbose
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/8_eco.odb
