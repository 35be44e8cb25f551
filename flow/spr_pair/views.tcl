# Partition timing view and abstract

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

# Read the routed partition, or an earlier stage for an early start of the top
# Views from placement have ideal clocks and estimated wires. They serve the top's synthesis, which reads the partition only as a black box.
# Views from the clock trees carry the trees' insertion delay on estimated wires, so the top's tree can be balanced before the partition is routed.
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir [dict get {final views cts views_cts place views_placed} $stage]
read_db $build_dir/[dict get {final 9_final cts 6_cts place 5_place} $stage].odb
set_thread_count 4

# Load one corner
# A session with several corners writes the slow clock-to-output into every view, which hides hold at the top.
set role $::env(VIEW_CORNER)
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95 typ tt_025C_1v80} $role]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Read the constraints without input drivers
# write_timing_model counts a driving cell into every arc, so the view leaves drivers to the top.
# The clocks are propagated through the partition's own tree, so the view carries its insertion delay.
set ::spr_timing_view 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints sdc/spr_pair.sdc
  read_spef $build_dir/9_final.spef
} elseif {$stage eq "cts"} {
  set ::clock_tree_built 1
  read_constraints sdc/spr_pair.sdc
  estimate_parasitics -placement
} else {
  read_constraints sdc/spr_pair.sdc
  estimate_parasitics -placement
}

# Write the Liberty model
file mkdir $build_dir/$view_dir
write_timing_model -library_name spr_pair_$role -cell_name spr_pair $build_dir/$view_dir/spr_pair_$role.lib

# Write the abstract once, from the slow session
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$view_dir/spr_pair.lef

  # Find the drain area behind every output pin
  # Each output is driven by a buffer inside the partition, whose drain
  # protects the top's net as a diode does. The abstract carries no antenna
  # values, so the top's router and antenna check took every net from a
  # partition output as unprotected, with a side-area limit of 400 in place
  # of the 2,600 and more that the check allows beside a drain (16 of the 188
  # nets left on trial t50's route after two repair rounds were such nets,
  # from the points into the merger). The areas come from the kit's cell
  # abstracts.
  set cell_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  set channel [open $cell_lef r]
  set cell_text [read $channel]
  close $channel
  set drain_areas [dict create]
  set output_area [dict create]
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    foreach pin [[$bterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} {
      error "views: output [$bterm getName] has [llength $drivers] drivers"
    }
    set mterm [[lindex $drivers 0] getMTerm]
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {![dict exists $drain_areas $key]} {
      if {![regexp "\nMACRO [[$mterm getMaster] getName]\n.*?\n  PIN [$mterm getName]\n(.*?)\n  END [$mterm getName]\n" $cell_text -> pin_text]
          || ![regexp {ANTENNADIFFAREA\s+([0-9.]+)\s*;} $pin_text -> area]} {
        error "views: no drain area for $key in $cell_lef"
      }
      dict set drain_areas $key $area
    }
    dict set output_area [$bterm getName] [dict get $drain_areas $key]
  }

  # Add a gate area to every input pin and a drain area to every output pin
  # The abstract carries no antenna values, so the top's router could not see the gates behind the partition's inputs.
  set channel [open $build_dir/$view_dir/spr_pair.lef r]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set inputs 0
  set outputs 0
  set pin_name ""
  foreach line $lines {
    if {[regexp {ANTENNA} $line]} {
      error "views: the abstract already has antenna values"
    }
    regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name
    lappend result $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend result "    ANTENNAGATEAREA 0.06 ;"
      incr inputs
    } elseif {[regexp {^\s*DIRECTION\s+OUTPUT\s*;} $line] && [dict exists $output_area $pin_name]} {
      lappend result "    ANTENNADIFFAREA [dict get $output_area $pin_name] ;"
      incr outputs
    }
  }
  if {$inputs == 0} {
    error "views: no input pins found in the abstract"
  }
  if {$outputs != [dict size $output_area]} {
    error "views: drain area added to $outputs output pins, not to all [dict size $output_area]"
  }
  set channel [open $build_dir/$view_dir/spr_pair.lef w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "views: gate area added to $inputs input pins, drain area to $outputs output pins"
}

# Log the partition's mean register clock arrival
puts [format "views: mean clk arrival %.3f ns, ring_clk %.3f ns at the %s corner" [mean_clock_arrival clk] [mean_clock_arrival ring_clk] $role]
