# Top routed ECO

set design_input $::env(TOP_BUILD)/6_droute.odb
set script_dir [file dirname [info script]]
source [file join $script_dir load.tcl]
source [file join $script_dir groups.tcl]
source [file join $script_dir macro_cover.tcl]
source [file join $script_dir antennas.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_top_routing_layers
file mkdir $::env(TOP_BUILD)/reports

# Read a round limit from the environment
proc eco_limit {name default {least 1}} {
  if {![info exists ::env($name)]} {
    return $default
  }
  set value $::env($name)
  if {![string is integer -strict $value] || $value < $least} {
    error "eco: $name must be an integer of at least $least, not '$value'"
  }
  return $value
}

# Route and extract on twelve threads, as the route stage does
# The detailed route gave the same counts at eight and twelve threads
# (trial t50 and run top-23). TOP_ECO_THREADS serves a run beside another.
set_thread_count [eco_limit TOP_ECO_THREADS 12]

# Extract a database in a session of its own and load its parasitics
# Extraction in this session would rewrite the routed wires, which the
# detailed router then refuses (DRT-1010 on the partition).
proc eco_extract {db spef} {
  puts "eco: extracting $db"
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    -threads [thread_count] $::script_dir/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
}

# Tell whether a pin is a load that counts for fanout
# An antenna diode's pin is an input, but it is no load to split off.
proc eco_is_load {pin} {
  return [expr {[$pin isInputSignal] && [[[$pin getInst] getMaster] getType] ne "CORE_ANTENNACELL"}]
}

# List the data nets over the placement's fanout limit
# The tree builder puts up to 20 registers on a leaf (25 on run top-11's
# route), so clock nets are left out.
set fanout_limit 16
proc eco_fanout_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads 0
    foreach pin [$net getITerms] {
      if {[eco_is_load $pin]} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $::fanout_limit} {
      lappend nets $net
    }
  }
  return $nets
}

# Read the route violations that a detailed route's log gives last
# The database and the DRC report hold at most 10,000 markers of each type,
# so only the router's own count can be compared.
proc eco_route_violations {text source} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {[llength $counts] == 0} {
    error "eco: $source gives no count of route violations"
  }
  return [lindex $counts end]
}

# Count the nets with two or more pins and no wires
proc eco_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Measure the misses, slacks, antennas and route
proc eco_measure {what} {
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [llength [eco_fanout_nets]] \
    setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}] \
    setup_tns [total_negative_slack -max -corner slow] \
    hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}] \
    hold_tns [total_negative_slack -min -corner fast] \
    antennas [check_antennas] \
    violations $::route_violations \
    unrouted [eco_unrouted_nets]]
  dict with figures {
    puts [format "eco: %s: %d slew, %d capacitance and %d fanout misses, setup %.3f ns (TNS %.2f at slow),\
      hold %.3f ns (TNS %.2f at fast), %d antenna nets, %d route violations, %d unrouted nets" \
      $what $slew $capacitance $fanout $setup $setup_tns $hold $hold_tns $antennas $violations $unrouted]
  }
  return $figures
}

# Tell whether anything is left to repair
proc eco_open {figures} {
  dict with figures {
    return [expr {$slew + $capacitance + $fanout + $antennas > 0 || $setup < 0 || $hold < 0}]
  }
}

# Find a cell by the name that the timing reports print
# The database escapes brackets and some hierarchy dividers in flat names,
# in no fixed pattern (g_list\[0\].u_list/u_stereo_overflow\/count\[1\]),
# and the timer does not find such a name unescaped. Both trial t50's and
# top-24's ECO stopped on one, so each cell is found by its name with the
# escapes taken out, from a table built once.
proc eco_find_inst {name} {
  if {![info exists ::eco_plain_names]} {
    set ::eco_plain_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::eco_plain_names [string map {\\ ""} [$inst getName]] [$inst getName]
    }
  }
  set plain [string map {\\ ""} $name]
  set inst "NULL"
  if {[dict exists $::eco_plain_names $plain]} {
    set inst [[ord::get_db_block] findInst [dict get $::eco_plain_names $plain]]
  }
  if {$inst eq "NULL"} {
    # A cell added since the table was built
    foreach candidate [[ord::get_db_block] getInsts] {
      if {[string map {\\ ""} [$candidate getName]] eq $plain} {
        dict set ::eco_plain_names $plain [$candidate getName]
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    error "eco: no cell named $name"
  }
  return $inst
}

# Find the timing pin of a cell's pin
proc eco_sta_pin {pin} {
  set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "eco: no timing pin for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return $sta_pin
}

# Tell whether a cell is barred from use
proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Upsize the drivers of the pins that miss the slew or capacitance limit
# Only sizes change, so each net keeps its extracted wires and the timer
# judges every new size on them. Each pass takes a driver one size up in its
# family, and a data driver that has no larger size gets a buf_8 after it.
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
      set inst [eco_find_inst [string range $name 0 [expr {$slash - 1}]]]
      set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "eco: no net on the pin $name"
      }
      # Leave the clock trees alone, since a new size would shift a balanced branch
      if {[[$pin getNet] getSigType] eq "CLOCK"} {
        continue
      }
      foreach net_pin [[$pin getNet] getITerms] {
        if {[$net_pin isOutputSignal]} {
          dict set drivers [[$net_pin getInst] getName] $net_pin
        }
      }
    }
    set grown 0
    set stuck [dict create]
    dict for {name driver_pin} $drivers {
      set driver [$driver_pin getInst]
      if {![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> family size]} {
        continue
      }
      set next ""
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          set candidate_name [$candidate getName]
          if {[regexp "^[string map {. \\.} $family](\\d+)\$" $candidate_name -> candidate_size]
              && $candidate_size > $size && ($next eq "" || $candidate_size < [lindex $next 1])
              && ![eco_dont_use $candidate_name] && [get_lib_cells -quiet */$candidate_name] ne ""} {
            set next [list $candidate $candidate_size]
          }
        }
      }
      if {$next ne ""} {
        $driver swapMaster [lindex $next 0]
        dict set resized $name 1
        incr grown
      } else {
        dict set stuck $name $driver_pin
      }
    }
    puts "eco: upsize pass $pass, [dict size $drivers] drivers, $grown grown"
    if {$grown == 0} {
      break
    }
  }
  puts "eco: [dict size $resized] drivers upsized"

  # Split the wires of the data drivers that have no larger size
  # A buf_16 goes half way from the driver to its loads, so each half of the
  # wire gets a full-size driver.
  set buffered 0
  set beside 0
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] / $units - 25}] [expr {[$box yMin] / $units - 25}] \
        [expr {[$box xMax] / $units + 25}] [expr {[$box yMax] / $units + 25}]]
    }
  }
  dict for {name driver_pin} $stuck {
    set net [$driver_pin getNet]
    lassign [$driver_pin getAvgXY] found x y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [$net getITerms] {
      if {[eco_is_load $pin]} {
        lassign [$pin getAvgXY] found load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set middle_x [expr {($x + $sum_x / $count) / 2 / $units}]
    set middle_y [expr {($y + $sum_y / $count) / 2 / $units}]

    # Put the buffer beside the driver where half way lies over a block
    # A partition or memory has no rows, nor has a 40 um channel between
    # two partitions, so each block counts with 25 um around it. Two slew
    # buffers on top-25's route found no place (DPL-0036), and none of them
    # lay over a block itself.
    foreach box $blocks {
      lassign $box x1 y1 x2 y2
      if {$middle_x > $x1 && $middle_x < $x2 && $middle_y > $y1 && $middle_y < $y2} {
        set middle_x [expr {$x / $units}]
        set middle_y [expr {$y / $units}]
        incr beside
        break
      }
    }
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_16 -buffer_name eco_slew \
      -location [list $middle_x $middle_y]
    incr buffered
  }
  puts "eco: $buffered buffers half way along wires whose drivers have no larger size ($beside of them beside the driver)"
}

# Move the farthest loads of each data net over the fanout limit to a buffer
proc eco_split_fanout {} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set split 0
  foreach net [eco_fanout_nets] {
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[eco_is_load $pin]} {
        lappend loads $pin
      }
    }
    set ports 0
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr ports
      }
    }
    set excess [expr {min([llength $loads] + $ports - $::fanout_limit + 1, [llength $loads])}]
    if {$driver eq "" || $excess < 2} {
      puts "eco: [$net getName] cannot be split at the fanout limit"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distances {}
    foreach pin $loads {
      lassign [$pin getAvgXY] found x y
      lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
    }
    set moved [lrange [lsort -real -decreasing -index 0 $distances] 0 [expr {$excess - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $moved {
      lassign $entry distance pin x y
      lappend pins [eco_sta_pin $pin]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name eco_fanout \
      -location [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
    incr split
  }
  puts "eco: $split data nets split at the fanout limit"
}

# List every net's pins, by name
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

# List every cell's master, place and orientation, by name
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Route in detail, taking the wires off nets that the router refuses
# The router stopped on single nets of the partition's routed database
# (DRT-1010). Each net that an error names loses its wires and is routed
# again from its guide. The router counts its iterations from 0, so it runs
# one more than route_iterations. Fourteen: on top-25's route the two
# antenna passes reached their end counts (12 and 20) in the twelfth and
# thirteenth iterations and kept them to the twentieth; the router stops
# early once none is left.
set route_iterations [eco_limit TOP_ECO_ROUTE_ITERATIONS 14]
set route_args [list -output_drc $::env(TOP_BUILD)/reports/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
proc eco_detailed_route {{edited {}}} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    set failed [catch {tee -variable text [list detailed_route {*}$::route_args]} message]
    if {!$failed} {
      set ::route_violations [eco_route_violations $text "the detailed route"]
      return
    }
    set nets [dict create]
    foreach {line name} [regexp -all -inline -line {ERROR DRT-\d+\].* net (\S+?)\.?\s*$} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: detailed route failed on $name, which is no net"
      }
      dict set nets $name $net
    }
    # A pin without an access point (DRT-1231) names no net: take the wires
    # off the pin's own net. In top-26's ECO the first antenna pass's route
    # stopped on u_ring_status/shift_bits[39]'s RESET_B, a net it had not
    # touched, 70% into its first pass. Routed again with only that net
    # unrouted, it stopped at 9,886 violations (the pass had reached 12 on
    # top-25's route), most of them shorts across the die, so the stopped
    # route had likely left its partial wires behind: the edit's own nets
    # lose their wires again too (not yet run).
    set access [regexp -all -inline -line {ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $access] > 0} {
      foreach net $edited {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    foreach {line pin_name} $access {
      set slash [string last / $pin_name]
      set inst [eco_find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: detailed route failed on pin $pin_name, which has no net"
      }
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {[dict size $nets] == 0} {
      error "eco: detailed route failed: $message"
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      } elseif {[llength $access] == 0} {
        error "eco: detailed route failed on $name, which has no wire to take off"
      }
    }
    puts "eco: wires taken off [dict size $nets] nets that the router could not read"
  }
  error "eco: detailed route still failing after $attempt attempts"
}

# Legalize, moving the slew buffers that find no place beside their drivers
# The legalizer reaches 500 sites and 100 rows, and a slew buffer half way
# along a wire can land further than that from any row, as two did in
# top-25's ECO (DPL-0036). Removing such a buffer instead destroyed a net
# inside the incremental global route, which then crashed (signal 11).
proc eco_detailed_placement {} {
  if {![catch {tee -variable text detailed_placement} message]} {
    return
  }
  set block [ord::get_db_block]
  set moved 0
  foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $text] {
    set inst [eco_find_inst $name]
    if {![regexp {(^|/)eco_slew\d+$} [string map {\\ ""} [$inst getName]]]} {
      error "eco: the legalizer found no place for $name: $message"
    }
    set driver ""
    foreach pin [[[$inst findITerm A] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: $name has no driver to stand beside"
    }
    $inst setLocation {*}[$driver getLocation]
    incr moved
  }
  if {$moved == 0} {
    error "eco: legalization failed: $message"
  }
  puts "eco: $moved slew buffers that found no place moved beside their drivers"
  detailed_placement
}

# Apply one edit to the routed database and route what it changed
# The edit runs between incremental global routes, with the macros open on
# met5 as in the global route stage. Only new and resized cells are
# legalized. Every net on such a cell, and every net whose pins changed,
# loses its wires and is routed again. The incremental route gets five
# rounds of congestion repair, as the global route stage: with the default
# fifty it took 15 minutes for 3,000 nets on run top-11's route.
proc eco_apply {what edit} {
  set block [ord::get_db_block]
  set opened [open_macros]
  global_route -start_incremental -allow_congestion -congestion_iterations 5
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
  fence_adopt_cells
  eco_detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off the nets to route again
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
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
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  restore_macros $opened
  puts "eco: $what, [llength $changed] new or resized cells, [dict size $nets] nets rerouted,\
    [eco_unrouted_nets] nets without wires"
  eco_detailed_route [dict values $nets]
}

# Measure the detailed route
set log_file $::env(LOG_DIR)/6_droute.log
if {![file exists $log_file]} {
  error "eco: the detailed route's log $log_file is missing"
}
set stream [open $log_file]
set ::route_violations [eco_route_violations [read $stream] $log_file]
close $stream
eco_extract $::env(TOP_BUILD)/6_droute.odb $::env(TOP_BUILD)/6_eco_droute.spef
report_check_types -max_slew -max_capacitance -violators > $::env(TOP_BUILD)/reports/6_eco_before_misses.rpt
set first [eco_measure "detailed route"]
set last $first
set candidates [list [list "the detailed route" $::env(TOP_BUILD)/6_droute.odb $first]]

# Repair in rounds while anything is left
# A round with antenna passes (TOP_ECO_ANTENNA_PASSES) repairs antennas
# first and then repairs timing on the wires extracted after them. Setup repair only sizes cells and swaps
# pins: its buffering moves build trees from the global routes, and on run
# top-11's route one stopped with RSZ-0074 and another crashed. Hold repair
# stops after 1,000 iterations, since on that route it went on adding buffers
# for 500 more without gain.
# One round: on top-25's route, on twelve threads, its two antenna passes
# and their routes of 20 iterations took 45 minutes.
# TOP_ECO_ROUNDS=0 measures the route and keeps it.
set rounds [eco_limit TOP_ECO_ROUNDS 1 0]
for {set round 0} {$round < $rounds && [eco_open $last]} {incr round} {

  # Repair antennas
  # The repair routes its diodes' nets globally, and without
  # -allow_congestion it stopped with GRT-0232 on run top-11's route.
  # No pass by default: on top-28's route the first pass stopped the
  # session with signal 11 inside repair_antennas (in its diode placement,
  # RepairAntennas::setDiodeLoc), so the default round repairs hold alone.
  # On top-25's route a first pass took 856 antenna nets to 318 at 12 route
  # violations, and a second raised the violations to 20 and 29 in two
  # runs. TOP_ECO_ANTENNA_PASSES asks for passes.
  set antennas [dict get $last antennas]
  set antenna_passes [eco_limit TOP_ECO_ANTENNA_PASSES 0 0]
  for {set pass 0} {$pass < $antenna_passes && $antennas > 0} {incr pass} {
    eco_apply "round $round, antenna repair $pass" {
      puts [repair_antennas_all keep]
    }
    set antennas [check_antennas]
  }
  if {$pass > 0} {
    write_db $::env(TOP_BUILD)/6_eco_round${round}_antennas.odb
    eco_extract $::env(TOP_BUILD)/6_eco_round${round}_antennas.odb $::env(TOP_BUILD)/6_eco_round${round}_antennas.spef
    # The antenna passes' database is a candidate of its own, so that a
    # timing repair whose route does not converge does not lose them: in
    # top-25's ECO the passes left 12 route violations and 322 antenna nets,
    # and the timing repair's route of 4,497 nets did not converge.
    lappend candidates [list "round $round antenna passes" $::env(TOP_BUILD)/6_eco_round${round}_antennas.odb \
      [eco_measure "round $round, after the antenna passes"]]
  }

  # Repair hold, and with TOP_ECO_SETUP also slew, capacitance, fanout and setup
  # In top-25's ECO the repair of all five changed 1,248 cells and took the
  # wires off 4,497 nets (every net of an upsized cell, clock nets
  # included), and that route still had 3,383 violations after its tenth of
  # fourteen iterations, so the round could not be kept. By default the
  # round repairs hold alone, whose buffers touch only the nets that they
  # split.
  if {[info exists ::env(TOP_ECO_SETUP)] && $::env(TOP_ECO_SETUP)} {
    eco_apply "round $round, timing repair" {
      eco_upsize
      eco_split_fanout
      repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
      repair_timing -hold -hold_margin 0.08 -max_iterations 1000
    }
  } else {
    eco_apply "round $round, hold repair" {
      repair_timing -hold -hold_margin 0.08 -max_iterations 1000
    }
  }
  write_db $::env(TOP_BUILD)/6_eco_round$round.odb
  eco_extract $::env(TOP_BUILD)/6_eco_round$round.odb $::env(TOP_BUILD)/6_eco_round$round.spef
  report_check_types -max_slew -max_capacitance -violators > $::env(TOP_BUILD)/reports/6_eco_round${round}_misses.rpt
  set last [eco_measure "round $round"]
  lappend candidates [list "round $round" $::env(TOP_BUILD)/6_eco_round$round.odb $last]
}

# Report the result
check_antennas -report_file $::env(TOP_BUILD)/reports/6_eco_antennas.rpt
check_placement -verbose
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# Keep the best database
# A round counts only if it leaves no more route violations and antenna
# nets together, and no more unrouted nets, than the detailed route, and
# if its setup and hold slack together are at most 0.1 ns worse than the
# detailed route's: an antenna fault is a rule of the layout, which the
# ECO repairs at the price of a diode's load and its rerouted nets, but not
# at any price. Of those rounds, the one with the fewest route violations
# and antenna nets wins, then the one with the least negative setup and
# hold slack (slacks within 20 ps count as equal), then the one with the
# fewest electrical misses.
set timing_price 0.1
proc eco_score {figures} {
  dict with figures {
    return [list [expr {$violations + $antennas}] [expr {min($setup, 0.0) + min($hold, 0.0)}] \
      [expr {$slew + $capacitance + $fanout}]]
  }
}
lassign [eco_score $first] first_faults first_timing
set best [lindex $candidates 0]
foreach candidate [lrange $candidates 1 end] {
  set figures [lindex $candidate 2]
  lassign [eco_score $figures] faults timing misses
  if {$faults > $first_faults || [dict get $figures unrouted] > [dict get $first unrouted]
      || $timing < $first_timing - $timing_price} {
    puts [format "eco: %s left %d route violations, %d antenna nets and %d unrouted nets at setup and hold %.3f ns together\
      (the detailed route: %d faults at %.3f ns), so it is not kept" [lindex $candidate 0] [dict get $figures violations] \
      [dict get $figures antennas] [dict get $figures unrouted] $timing $first_faults $first_timing]
    continue
  }
  lassign [eco_score [lindex $best 2]] best_faults best_timing best_misses
  if {$faults < $best_faults || ($faults == $best_faults && ($timing > $best_timing + 0.02
      || (abs($timing - $best_timing) <= 0.02 && $misses < $best_misses)))} {
    set best $candidate
  }
}
puts "eco: 6_eco.odb is [lindex $best 0]"
file copy -force [lindex $best 1] $::env(TOP_BUILD)/6_eco.odb
# A copy keeps its source's date, which can be older than the stage's stamp
# (top-27 kept the detailed route, and make then took the stage as undone).
file mtime $::env(TOP_BUILD)/6_eco.odb [clock seconds]
