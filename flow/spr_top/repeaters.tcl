# Thin out the repeater chains of long wires
#
# repair_design mends a long wire's slew with a chain of repeaters about
# 230 um apart, each sized to a buf_6 afterwards, whatever the wire length
# limit or the buffers allowed (tried on trial t50's placement). The top's
# long wires are light (met1 to met3 carry 0.2 to 0.35 fF and 0.16 to 0.9
# ohm a micron), so a stage's delay is almost all the buffer's own: on
# t50's route the member bit from clu_slot[197] to
# u_port_in/slot_stereo[60] crossed 1,850 um through nine such stages of
# 0.42 ns each, 1.8 ns a millimetre at the slow corner. On each chain of
# single-load repeaters this keeps the first and then one repeater every
# `spacing` um, removes the rest and makes the kept ones `cell`. On t50's
# placement at 900 um and buf_16 this removed 2,022 of 7,548 repeaters in
# 1,197 chains, the window read into u_pair2/window[71] arrived 2.2 ns
# earlier and that member-bit path 1.2 ns earlier (placement parasitics,
# slow corner). It left 31 more slew and capacitance misses, which a second
# repair_design mends with 57 buffers.
# Returns a report line.
proc thin_repeaters {spacing cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set big [[ord::get_db] findMaster $cell]
  if {$big eq "NULL"} {
    error "repeaters: no cell $cell"
  }

  # Find the repeaters and link each to the repeater that is its only load
# A repeater takes the hierarchy of the net that it repeats, as in
# g_port[2].u_table_port/wire42898.
  set repeaters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)wire\d+$} [$inst getName]] && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
      dict set repeaters [$inst getName] $inst
    }
  }
  set next [dict create]
  set has_previous [dict create]
  dict for {name inst} $repeaters {
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach pin [$out getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [$pin getInst]
      }
    }
    if {[llength $loads] == 1 && [dict exists $repeaters [[lindex $loads 0] getName]]} {
      dict set next $name [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }

  # Walk each chain from its first repeater
  # A repeater stays when the one after it lies beyond the spacing from the
  # last one kept, and the chain's last repeater always stays.
  set remove {}
  set resize {}
  set chains 0
  dict for {name inst} $repeaters {
    if {[dict exists $has_previous $name] || ![dict exists $next $name]} {
      continue
    }
    incr chains
    set members [list $name]
    set current $name
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend members $current
    }
    set last_kept $inst
    set keep_list [list $inst]
    set removed_here 0
    foreach member [lrange $members 1 end] {
      set repeater [dict get $repeaters $member]
      set keep 1
      if {[dict exists $next $member]} {
        lassign [$last_kept getLocation] x0 y0
        lassign [[dict get $repeaters [dict get $next $member]] getLocation] x2 y2
        set keep [expr {(abs($x2 - $x0) + abs($y2 - $y0)) / double($dbu) > $spacing}]
      }
      if {$keep} {
        set last_kept $repeater
        lappend keep_list $repeater
      } else {
        lappend remove $member
        incr removed_here
      }
    }
    if {$removed_here > 0} {
      lappend resize {*}$keep_list
    }
  }

  # Hand the timer's own instances to remove_buffers
  # Given the database's escaped names in a list, it looked up names with
  # doubled escapes and found none. Without any instance it would remove
  # every buffer.
  set instances {}
  foreach name $remove {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || $instance eq ""} {
      error "repeaters: the timer has no instance $name"
    }
    lappend instances $instance
  }
  if {[llength $instances] > 0} {
    remove_buffers {*}$instances
  }

  # Size the kept repeaters up once the others are gone
  # Swapped first, they left the estimated parasitics stale for
  # remove_buffers (EST-0104).
  foreach repeater $resize {
    $repeater swapMaster $big
  }
  return "repeaters: [dict size $repeaters] wire repeaters in $chains chains, [llength $remove] removed, [llength $resize] kept as $cell"
}
