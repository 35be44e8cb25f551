# Pin placement

# Place one pin on a die edge at a fraction of the edge's length
# North and south pins go on the vertical layer, west and east pins on the horizontal one, each on a routing track.
proc place_edge_pin {side name fraction} {
  global pin_layer_vertical pin_layer_horizontal
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $micron}]
  set height [expr {double([$die dy]) / $micron}]
  if {$side in {north south}} {
    set layer [$tech findLayer $pin_layer_vertical]
    set pitch [expr {double([$layer getPitchX]) / $micron}]
    set offset [expr {double([$layer getOffsetX]) / $micron}]
    set x [expr {$offset + $pitch * round(($fraction * $width - $offset) / $pitch)}]
    set y [expr {$side eq "north" ? $height - 0.5 : 0.5}]
    set size {0.14 1.0}
  } else {
    set layer [$tech findLayer $pin_layer_horizontal]
    set pitch [expr {double([$layer getPitchY]) / $micron}]
    set offset [expr {double([$layer getOffsetY]) / $micron}]
    set y [expr {$offset + $pitch * round(($fraction * $height - $offset) / $pitch)}]
    set x [expr {$side eq "east" ? $width - 0.5 : 0.5}]
    set size {1.0 0.3}
  }
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size $size
}

# Spread pins evenly over a stretch of a die edge, in the order given
proc place_edge_pins {side names from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    place_edge_pin $side $name [expr {$count > 1 ? $from + $step * $index : ($from + $to) / 2}]
    incr index
  }
}

# Expand a bus into its bit names, lowest bit first
proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
