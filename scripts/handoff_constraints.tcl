# Hand-off constraints of one level and mode

source flow/common/checks.tcl
read_db $::env(HANDOFF_ODB)

# Load every corner with its own parasitics
# at_mean_arrival then picks the register nearest the mean clock arrival at all three corners, so one reference pin serves each.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib_file
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the mode's constraints on the built clock trees
# The view constraints are read without a mode, as the flow reads them.
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
if {$mode ne "view"} {
  set ::env(SIGNOFF_MODE) $mode
}
read_constraints {*}$::env(HANDOFF_SDC)

# Write the constraints as read
set sdc_out $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $sdc_out

# Drop the input drivers from the view constraints
# write_timing_model counts a driving cell into every arc, so the models leave the drivers to the chip.
if {$mode eq "view"} {
  set channel [open $sdc_out r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
  set dropped [expr {[llength $lines] - [llength $kept]}]
  if {$dropped != [llength [all_inputs]]} {
    error "constraints: dropped $dropped driving cells for [llength [all_inputs]] inputs"
  }
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "constraints: a driving cell is left in $sdc_out"
  }
  set channel [open $sdc_out w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "constraints: dropped the driving cells of $dropped inputs"
}
puts "constraints: wrote $sdc_out"
