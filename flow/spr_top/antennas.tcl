# Top antenna repair

# Repair antennas with jumpers and diodes, with repair_antennas's own options
# The repair aims 30% under each limit: the abstracts give the macros'
# gates but not their own wires, which add to the top's on the pin's metal.
# The nets inside the memory pin drivers are dont_touch, and the repair
# stops on the first that needs a diode (ODB-0373), so they are freed for
# it and held again after; the diodes that they get are counted, since each
# loads a chain that was sized for the memory's 0.04 ns pin slew.
proc repair_antennas_all {args} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas -ratio_margin 30 -allow_congestion {*}$args
  set diodes 0
  foreach net $held {
    $net setDoNotTouch 1
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
  }
  puts "antennas: [llength $held] dont_touch nets freed for the antenna repair and held again, $diodes diodes on them"
}
