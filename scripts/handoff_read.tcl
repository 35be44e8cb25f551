# Read-back of a level's abstract and timing models

set level $::env(HANDOFF_LEVEL)

# List a model's pins by bit
# A bus is listed beside its bits, so a name that has bits of its own is left out.
proc model_pins {cell_path} {
  set names {}
  foreach pin [get_lib_pins $cell_path/*] {
    lappend names [get_name $pin]
  }
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# Read each model and compare its pins with the first
set first_pins {}
foreach lib_file $::env(HANDOFF_LIBS) {
  set before [lmap library [get_libs -quiet *] { get_name $library }]
  read_liberty $lib_file
  set added [lmap library [get_libs -quiet *] { get_name $library }]
  set added [lmap name $added { expr {$name in $before ? [continue] : $name} }]
  if {[llength $added] != 1} {
    error "read: $lib_file added [llength $added] libraries"
  }
  set library [lindex $added 0]
  if {[get_lib_cells -quiet $library/$level] eq ""} {
    error "read: $lib_file holds no cell $level"
  }
  set pins [model_pins $library/$level]
  if {![llength $first_pins]} {
    set first_pins $pins
  } elseif {$pins ne $first_pins} {
    error "read: $lib_file has other pins than the first model"
  }
  set arc_sets [llength [[get_lib_cells $library/$level] timing_arc_sets]]
  if {$arc_sets == 0} {
    error "read: $lib_file has no timing arcs"
  }
  puts "read: $lib_file, library $library, [llength $pins] pins, $arc_sets timing arc sets"
}

# Read the abstract in OpenROAD and compare it with the models and the layout
if {[info commands read_lef] ne ""} {
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(HANDOFF_LEF)
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "read: $::env(HANDOFF_LEF) holds no macro $level"
  }
  if {[$master getType] ne "BLOCK"} {
    error "read: $level is a [$master getType] macro, not a BLOCK"
  }
  set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  if {$lef_pins ne $first_pins} {
    set only_lef [lmap name $lef_pins { expr {$name in $first_pins ? [continue] : $name} }]
    set only_model [lmap name $first_pins { expr {$name in $lef_pins ? [continue] : $name} }]
    error "read: the abstract and the models differ in pins, [llength $only_lef] only in the abstract [lrange $only_lef 0 9], [llength $only_model] only in the models [lrange $only_model 0 9]"
  }

  # Compare the outline with the layout the top was built from
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [format "%.3f %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  set channel [open $::env(HANDOFF_OUTLINE) r]
  set outlines [read $channel]
  close $channel
  if {![regexp -line "^$level (\\S+ \\S+)$" $outlines -> expected]} {
    error "read: $::env(HANDOFF_OUTLINE) gives no outline for $level"
  }
  if {$size ne $expected} {
    error "read: the abstract is $size um, the layout $expected um"
  }
  puts "read: $::env(HANDOFF_LEF), BLOCK $size um, [llength $lef_pins] pins as in the models"
}
puts "read: $level complete"
