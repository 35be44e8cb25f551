# Positions of the worst paths' cells on a routed layout
# Reads the layout and the worst-path excerpt of a sign-off run (runs/LEVEL_worst_paths.txt) and
# prints the die, the macros and, for each path, its cells' centres in path order, for
# scripts/worst_path_svg.py to draw. Paths come from the excerpt's lines "... INSTANCE/PIN (CELL)".
# Environment: PICTURE_ODB, PICTURE_PATHS.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(PICTURE_PATHS)]
set text [read $stream]
close $stream

# Split the excerpt into its paths and collect each path's instances in order
set paths {}
set current {}
foreach line [split $text "\n"] {
  if {[string match "Startpoint:*" $line] && [llength $current]} {
    lappend paths $current
    set current {}
  }
  if {[regexp {[v^] (\S+)/([A-Za-z0-9_]+) \(([A-Za-z0-9_]+)\)} $line -> inst_name pin cell]} {
    if {[lindex $current end] ne $inst_name} {
      lappend current $inst_name
    }
  }
}
if {[llength $current]} {
  lappend paths $current
}
if {[llength $paths] < 2} {
  error "worst_path_cells: found [llength $paths] paths in $::env(PICTURE_PATHS), expected a setup and a hold path"
}

# Index the instances by their names without escapes
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

set die [$block getDieArea]
puts [format "DIE %.2f %.2f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "MACRO %s %.2f %.2f %.2f %.2f" [string map {\\ {}} [$inst getName]] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set index 0
foreach path [lrange $paths 0 1] {
  foreach inst_name $path {
    if {![dict exists $plain_names $inst_name]} {
      error "worst_path_cells: no instance $inst_name in $::env(PICTURE_ODB)"
    }
    set box [[dict get $plain_names $inst_name] getBBox]
    puts [format "CELL %d %s %.2f %.2f" $index $inst_name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  incr index
}
