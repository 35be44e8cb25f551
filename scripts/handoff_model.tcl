# Top timing model of one corner

source flow/common/checks.tcl
source flow/common/abstract_antenna.tcl
read_db $::env(HANDOFF_ODB)

# Load one corner
# A session with several corners writes the slow clock-to-output into every model, which hides hold misses at the chip.
foreach lib_file $::env(HANDOFF_LIBS) {
  read_liberty $lib_file
}

# Read the view constraints and the corner's parasitics
read_constraints $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Write the Liberty model
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name spr_top $::env(HANDOFF_LIB)
puts "model: wrote $::env(HANDOFF_LIB)"

# Write the abstract, the netlist with supplies and the outlines, once
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "model: [abstract_add_antenna $::env(HANDOFF_LEF) loads]"
  write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

  # Record the die and the partition's outline for the read-back checks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set partition [[ord::get_db] findMaster spr_pair]
  if {$partition eq "NULL"} {
    error "model: the top database holds no spr_pair master"
  }
  set channel [open $::env(HANDOFF_OUTLINE) w]
  puts $channel [format "spr_top %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $channel [format "spr_pair %.3f %.3f" [expr {[$partition getWidth] / double($dbu)}] [expr {[$partition getHeight] / double($dbu)}]]
  close $channel
  puts "model: wrote the abstract, the netlist with supplies and the outlines"
}
