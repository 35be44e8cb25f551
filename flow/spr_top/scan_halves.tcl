# Top scan chains by halves

# Stitch one clock's scan flops so that no chain crosses the partition row
# The common stitcher cuts the flops into bands by height. At the top the
# middle band held flops on both sides of the partition row, and its
# serpentine crossed the row in every 20 um column: 58 scan nets crossed it in
# top-13's placement, where the row can be crossed only in its three 40 um
# channels and beyond its ends. Here the flops south of the row's middle
# and those north of it get chains of their own, in proportion to their
# counts. A clock with a single chain runs through the south half from west
# to east and comes back through the north half, so it crosses once, at
# the east end.
proc stitch_scan_halves {clock chains split} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[clock_port [$inst findITerm CLK]] ne $clock} continue
    set y [lindex [$inst getLocation] 1]
    if {$y < $split * $micron} {
      lappend south [list $y $inst]
    } else {
      lappend north [list $y $inst]
    }
  }
  set south [lmap item [lsort -integer -index 0 $south] {lindex $item 1}]
  set north [lmap item [lsort -integer -index 0 $north] {lindex $item 1}]
  set count [expr {[llength $south] + [llength $north]}]
  if {$count < [llength $chains] || [llength $south] == 0 || [llength $north] == 0} {
    error "scan: $clock has [llength $south] flops south and [llength $north] north of the row for [llength $chains] chains"
  }

  # Order each chain's flops
  set orders {}
  if {[llength $chains] == 1} {
    lappend orders [concat [serpentine $south 20] [lreverse [serpentine $north 20]]]
  } else {
    set south_chains [expr {round([llength $chains] * [llength $south] / double($count))}]
    set south_chains [expr {min(max($south_chains, 1), [llength $chains] - 1)}]
    foreach {flops bands} [list $south $south_chains $north [expr {[llength $chains] - $south_chains}]] {
      set first 0
      for {set band 1} {$band <= $bands} {incr band} {
        set last [expr {([llength $flops] * $band) / $bands - 1}]
        lappend orders [serpentine [lrange $flops $first $last] 20]
        set first [expr {$last + 1}]
      }
    }
  }

  # Connect each chain from its scan input to its scan output
  set enable [[$block findBTerm scan_en] getNet]
  foreach chain $chains order $orders {
    if {[is_synchronizer_first_stage [lindex $order end] $clock]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $source
      set output [$inst findITerm Q]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_[$inst getId]_q"]
        $output connect $source
      }
    }
    connect_scan_output [$block findBTerm "scan_out\[$chain\]"] $source
    puts "scan: chain $chain on $clock has [llength $order] flops"
  }
}
