# Partition port timing in the flat hierarchy

source scripts/flat_load.tcl
set clocks {clk ring_clk}

# Convert a path time in seconds to ns
# Properties come in ns, but a path's times come in seconds, and unset ones read as about 1e30 s.
proc ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    return none
  }
  return [format %.4f [expr {$value * 1e9}]]
}

# Read clock periods and uncertainties
# OpenSTA has no property for a clock's uncertainty, so it is read from the worst path captured by that clock.
foreach clock $clocks {
  puts $results [format "period %s %.4f" $clock [get_property [get_clocks $clock] period]]
  foreach {side check} {max setup min hold} {
    sta::redirect_string_begin
    set status [catch {
      report_checks -path_delay $side -to [get_clocks $clock] -group_path_count 1 -format full -digits 4
    } message]
    set report [sta::redirect_string_end]
    if {$status} {
      error $message
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty$} $report -> value]} {
      error "no path captured by $clock reports a $check uncertainty"
    }
    puts $results [format "uncertainty %s %s %.4f" $clock $check [expr {abs($value)}]]
  }
}

# Average each copy's register clock
# The budgets count from the mean clock arrival at the copy's registers, late for setup and early for hold.
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {![info exists copy_cells($copy)]} continue
    foreach side {min max} {
      foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_${edge}]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          error "$clock does not reach [get_full_name $pin] ($side $edge)"
        }
        lappend arrivals($copy,$clock,$side,$edge) $value
      }
    }
  }
}
foreach copy [lsort [array names copy_cells]] {
  foreach clock $clocks {
    foreach side {min max} {
      foreach edge {rise fall} {
        if {![info exists arrivals($copy,$clock,$side,$edge)]} {
          error "$copy holds no register on $clock"
        }
        set values $arrivals($copy,$clock,$side,$edge)
        puts $results [format "reference %s %s %s %s %.4f %d" $copy $clock $side $edge \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
      }
    }
  }
}

# Collect arrival, required and slack by launching clock
# A tag names its clock after the check and edge, as in "12 default ^max clk ^ ...". Unclocked tags are left out.
proc clock_figures {pins side} {
  set found {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } [$path tag] -> clock] && $clock in $::clocks} {
            dict lappend found $clock [list [ns [$path arrival]] [ns [$path required]] [ns [$path slack]]]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# Pick the worst figure of one column
proc worst {rows column pick} {
  set values {}
  foreach row $rows {
    set value [lindex $row $column]
    if {$value ne "none"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return none
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Write one check of one pin
# Each figure is read on the side of the pin that makes it pessimistic, so the wire between counts against the top.
# An output whose data arrives but meets no timing check in this mode is written as unconstrained.
proc write_check {copy port check figure_pins figure_side column pick slack_pins} {
  global results
  set figures [clock_figures $figure_pins $figure_side]
  set slacks [clock_figures $slack_pins $figure_side]
  foreach clock $::clocks {
    if {![dict exists $figures $clock]} continue
    set figure [worst [dict get $figures $clock] $column $pick]
    if {$figure eq "none"} {
      puts $results "unconstrained $copy $port $check $clock"
      continue
    }
    set slack none
    if {[dict exists $slacks $clock]} {
      set slack [worst [dict get $slacks $clock] 2 min]
    }
    puts $results "pin $copy $port $check $clock $figure $slack"
  }
}

# Time every pin of every copy
sta::find_requireds
set pin_count 0
foreach copy $copies {
  set copy_name [get_full_name $copy]
  foreach pin [get_pins -of_objects $copy] {
    set port [string range [get_full_name $pin] [string length $copy_name/] end]
    if {$port in $clocks} continue
    set direction [get_property $pin direction]
    set first [lindex [get_pins -quiet -of_objects [get_nets -quiet $copy_name/$port]] 0]
    if {$first eq ""} {
      error "$copy_name/$port connects to no cell inside the copy"
    }

    # Split the net's leaf pins at the copy's edge
    # The iterator follows the net through every level, and a top input port counts as a driver.
    set inside {driver {} load {}}
    set outside {driver {} load {}}
    set connected [$first connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {[$leaf is_hierarchical]} continue
      set role [expr {[$leaf is_driver] ? "driver" : "load"}]
      if {[string first $copy_name/ [get_full_name $leaf]] == 0} {
        dict lappend inside $role $leaf
      } else {
        dict lappend outside $role $leaf
      }
    }
    $connected finish
    if {$direction eq "input"} {
      set near [dict get $inside load]
      set far [dict get $outside driver]
    } else {
      set near [dict get $inside driver]
      set far [dict get $outside load]
    }
    if {![llength $near]} {
      error "$copy_name/$port ($direction) has no leaf pin on its side inside the copy"
    }
    if {$direction eq "output" && [llength [dict get $inside load]]} {
      error "$copy_name/$port also feeds cells inside the copy, so its required time would mix in the copy's own paths"
    }
    puts $results "direction $copy_name $port $direction"

    # Note pins that the top leaves open
    if {![llength $far]} {
      puts $results "open $copy_name $port"
      continue
    }

    # Skip pins that the mode holds constant
    set value [sta::pin_sim_logic_value [lindex $near 0]]
    if {$value in {0 1}} {
      puts $results "constant $copy_name $port $value"
      continue
    }

    # Read setup and hold
    if {$direction eq "input"} {
      write_check $copy_name $port setup $near max 0 max $near
      write_check $copy_name $port hold $far min 0 min $near
    } else {
      write_check $copy_name $port setup $near max 1 min $near
      write_check $copy_name $port hold $far min 1 max $near
    }
    incr pin_count
  }
}
puts "port_budgets: [llength $copies] copies, $pin_count pins timed"

puts $results "complete 1"
close $results
