# Read-back of one mode's hand-off constraints

# Read the level's netlist at the slow corner
foreach lib_file $::env(HANDOFF_LIBS) {
  read_liberty $lib_file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# Read the constraints and fail on any warning
# OpenSTA only warns when a name matches nothing, and then drops the constraint.
with_output_to_variable log { read_sdc $::env(HANDOFF_SDC) }
puts -nonewline $log
if {[regexp {(?:Warning|Error)[^\n]*} $log message]} {
  error "sdc: $::env(HANDOFF_SDC): $message"
}

# Require the clocks, port delays and propagated trees
set clocks [all_clocks]
if {![llength $clocks]} {
  error "sdc: $::env(HANDOFF_SDC) creates no clock"
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    error "sdc: clock [get_name $clock] is not propagated"
  }
}
set loose {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} {
    lappend loose [get_full_name $port]
  }
}
puts "sdc: [llength $clocks] clocks, [llength $loose] ports without a timed path: [lrange $loose 0 9]"
puts "sdc: $::env(HANDOFF_SDC) read on $::env(HANDOFF_LEVEL) without a warning"
