# Port slack of the top, flat or from its model

# Load the flat hierarchy as the flat timing check does
if {[info exists ::env(SESSION_DIR)]} {
  file mkdir $::env(SESSION_DIR)
  source scripts/flat_load.tcl
  close $results
  unset ::env(SIGNOFF_MODE) ::clock_tree_built
} else {

  # Link the model inside a wrapper with the top's ports
  # The wrapper's ports are those of the hand-off netlist, so a port the model lacks stops the link.
  foreach lib_file $::env(HANDOFF_LIBS) {
    read_liberty $lib_file
  }
  set channel [open $::env(HANDOFF_NETLIST) r]
  set header [read $channel 200000]
  close $channel
  if {![regexp {module\s+spr_top\s*\(([^;]*)\);} $header -> port_list]} {
    error "slack: cannot find the spr_top module in $::env(HANDOFF_NETLIST)"
  }
  set ports [lmap port [split $port_list ","] { string trim $port }]
  set lines [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;\s*$} $header]
  if {[llength $lines] != [llength $ports]} {
    error "slack: [llength $ports] ports but [llength $lines] declarations in $::env(HANDOFF_NETLIST)"
  }
  set channel [open $::env(HANDOFF_WRAPPER) w]
  puts $channel "module spr_top_wrapper ([join $ports {, }]);"
  foreach line $lines {
    puts $channel " [string trim $line]"
  }
  puts $channel " spr_top u_top ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design spr_top_wrapper
  if {[get_property [get_cells u_top] liberty_cell] in {"" NULL}} {
    error "slack: spr_top links as a black box, not as the model"
  }
  puts "slack: spr_top linked from its model with [llength $ports] ports"
}

# Read the top's constraints against the clock sources
# Without a built tree at_mean_arrival gives plain clock references, so both sides count the budgets from the same edge.
with_output_to_variable log { read_sdc sdc/spr_top.sdc }
puts -nonewline $log
if {[regexp {(?:Warning|Error)[^\n]*} $log message]} {
  error "slack: sdc/spr_top.sdc: $message"
}
set_propagated_clock [all_clocks]

# Time without the derates
# write_timing_model sets the derates aside while it characterizes, so the model carries none and the flat side drops them too.
unset_timing_derate

# Write the worst setup and hold slack of every port but the clock sources
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set results [open $::env(HANDOFF_RESULTS) w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  puts $results "port $name [get_property $port slack_max] [get_property $port slack_min]"
  incr count
}
puts $results "complete $count"
close $results
puts "slack: $count ports written to $::env(HANDOFF_RESULTS)"
