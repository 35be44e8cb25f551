# Flow checks

# Read constraint files and fail on any warning
# OpenSTA only warns when a name matches nothing, which would silently drop the constraint.
proc read_constraints {args} {
  foreach file $args {
    set log ""
    tee -variable log [list read_sdc $file]
    if {[regexp {\[WARNING STA-\d+\][^\n]*} $log warning]} {
      error "constraints: $file: $warning"
    }
  }
}

# Fail on unconstrained endpoints and ports
# check_setup does not flag an output port without an output delay, so every port's slack is checked too.
proc check_constraints {args} {
  set log ""
  set clean [tee -variable log {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}]
  if {!$clean} {
    error "constraints: check_setup found problems:\n$log"
  }
  set skip {}
  foreach port [get_ports -quiet $args] {
    lappend skip [get_full_name $port]
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set loose {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    if {[get_property $port slack_max] eq "INF"} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "constraints: [llength $loose] unconstrained ports: [lrange $loose 0 19]"
  }
  puts "constraints: every endpoint and port is constrained"
}

# Fail on any instance without supplies
# global_connect leaves a cell unconnected without an error when no rule matches it.
proc check_supplies {power ground} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins off $power and $ground: [lrange $open 0 9]"
  }
  check_power_grid -net $power
  check_power_grid -net $ground
  puts "supplies: every supply pin is on $power or $ground, and both grids are connected"
}
