# Antenna diodes of fenced gates
#
# The fences are exclusive, so the legalizer inside repair_antennas moves a
# diode that it puts beside a fenced gate out of the fence, as it does any
# cell that is not a member: in top-28's second global route stage, the
# diodes of single nets spread over up to 1.7 mm, and each far diode's own
# wire added to the net's antenna. (A region made inclusive did not help:
# a probe buf_8 put inside a list's fence was still moved 232 um out of it.)
#
# fence_diodes takes every diode that stands more than reach um from the
# nearest gate on its net, and whose nearest fenced gate lies in a fence,
# into that gate's fence, at the gate's place; the caller legalizes and
# routes again. Returns a report line.
proc fence_diodes {reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set moved 0
  set near 0
  set unfenced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [$inst getGroup] ne "NULL"} {
      continue
    }
    set diode_pin [lindex [$inst getITerms] 0]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set diode_pin $pin
      }
    }
    set net [$diode_pin getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    lassign [$inst getLocation] dx dy
    set nearest ""
    set fenced ""
    foreach pin [$net getITerms] {
      set gate [$pin getInst]
      if {![$pin isInputSignal] || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set box [$pin getBBox]
      set distance [expr {abs([$box xMin] - $dx) + abs([$box yMin] - $dy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $gate]
      }
      if {[$gate getGroup] ne "NULL" && ($fenced eq "" || $distance < [lindex $fenced 0])} {
        set fenced [list $distance $gate]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] <= $limit} {
      incr near
      continue
    }
    if {$fenced eq ""} {
      incr unfenced
      continue
    }
    set gate [lindex $fenced 1]
    [$gate getGroup] addInst $inst
    $inst setLocation {*}[$gate getLocation]
    incr moved
  }
  return "diodes: $moved moved into their gates' fences, $near within $reach um of a gate, $unfenced far from gates outside fences"
}
