# Top antenna repair

# Repair antennas with jumpers and diodes, with repair_antennas's own options
# The repair aims 30% under each limit: the abstracts give the macros'
# gates but not their own wires, which add to the top's on the pin's metal.
# The nets inside the memory pin drivers are dont_touch, and the repair
# stops on the first that needs a diode (ODB-0373), so they are freed for
# it and held again after. A diode loads its net with 1.5 fF (ss), and a
# chain's last net carries 10.6 fF to the memory pin, whose 0.04 ns slew
# limit it meets by 2 ps. With held_diodes "remove" the diodes on the held
# nets are taken off again: the global routes' estimates of these wires
# of a few um run from gcell to gcell, and the routed ECO, which passes
# "keep", judges them on their real wires. "remove" also takes the diodes
# off the clock nets: on top-28's fourth global route stage the repair put
# 87 diodes on 30 clock nets, 11 of them on one memory's clock pin net,
# whose estimated slew rose to 1.27 ns against the trees' 150 ps. Returns a
# report line.
proc repair_antennas_all {held_diodes args} {
  if {$held_diodes ni {keep remove}} {
    error "repair_antennas_all: held_diodes must be keep or remove, not '$held_diodes'"
  }
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas -ratio_margin 30 -allow_congestion {*}$args
  set diodes {}
  foreach net $held {
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$pin getInst]
      }
    }
  }
  set clock_diodes {}
  if {$held_diodes eq "remove"} {
    set held_names [dict create]
    foreach net $held {
      dict set held_names [$net getName] 1
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [dict exists $held_names [$net getName]]} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend clock_diodes [$pin getInst]
        }
      }
    }
    foreach inst $clock_diodes {
      odb::dbInst_destroy $inst
    }
  }
  # A diode comes off before its net is held again, which refuses the change (ODB-0372)
  if {$held_diodes eq "remove"} {
    foreach inst $diodes {
      odb::dbInst_destroy $inst
    }
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  if {$held_diodes eq "remove"} {
    return "antennas: [llength $held] dont_touch nets freed for the repair and held again; [llength $diodes] diodes on them and [llength $clock_diodes] on clock nets taken off"
  }
  return "antennas: [llength $held] dont_touch nets freed for the repair and held again; [llength $diodes] diodes on them kept"
}
