# Hold buffer area of one level

set level $::env(LEVEL)
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "the database holds [$block getName], not $level"
}
set micron [$block getDbUnitsPerMicron]
set results [open $::env(HOLD_RESULTS) w]

# Sort the instances by kind
# repair_timing -hold names each buffer it inserts hold followed by a number, and a later resize keeps the name.
set kinds {hold counted macro fill decap tap}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set hold_masters {}
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {$type eq "BLOCK"} {
    set kind macro
    if {$master_name eq $::env(PARTITION)} {
      incr copies
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$type eq "CORE_SPACER"} {
    set kind [expr {[string match *decap* $master_name] ? "decap" : "fill"}]
  } elseif {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master_name]} {
      error "[$inst getName] is a $master_name, not a buffer or delay cell, so the hold naming no longer holds"
    }
    set kind hold
    dict incr hold_masters $master_name
  } else {
    set kind counted
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}

# Write the counts and areas in um2
# Hold buffers count in the standard-cell total as well.
set total_count [expr {$count(counted) + $count(hold)}]
set total_area [expr {$area(counted) + $area(hold)}]
if {$total_count == 0} {
  error "$level has no standard cells"
}
foreach kind {hold macro fill decap tap} {
  puts $results [format "%s_count %d" $kind $count($kind)]
  puts $results [format "%s_area %.2f" $kind $area($kind)]
}
puts $results [format "cell_count %d" $total_count]
puts $results [format "cell_area %.2f" $total_area]
puts $results [format "hold_percent %.4f" [expr {100.0 * $area(hold) / $total_area}]]
puts $results "copies $copies"
dict for {name number} $hold_masters {
  puts $results "hold_master $name $number"
}
puts $results "complete 1"
close $results
