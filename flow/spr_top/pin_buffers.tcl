# Buffers beside the macros' input pins
#
# A macro's input shows the antenna check a gate of 0.06 um2 (the
# abstracts' value), so a long net that ends on it needs a pile of diodes:
# with buffers only at the drivers, top-28's first antenna repair put up to
# 55 diodes (about 80 fF) on single nets into the partitions and memories,
# and setup fell to -5.59 ns on one of them. A buf_8 beside the pin shows
# the long net a gate of 0.7425 um2, and its own drain protects the few um
# to the pin.
#
# macro_pin_buffers gives every signal input of a macro whose net's driver
# stands more than min_distance um from the pin its own buf_8, placed
# just outside the macro's edge at the pin, and returns a report line. The
# global route stage asks for 50 um (657 of 1,652 inputs in top-28). Of the
# 145 pins that still broke the rule after its five rounds of repair, 133
# were macro inputs whose nets the global router had led a long way round
# (window[158], with its driver within 50 um of the pin, had a met3
# side-area ratio of 7,656 on the 0.06 um2 gate: about 290 um of met3).
# With 15 um (1,270 buffers) the repair found more violations (2,945
# against 2,522), and its diodes' legalization failed (DPL-0036).
# Clock nets and held nets (the memory pin drivers) keep their wiring. The
# caller legalizes.

proc macro_pin_buffers {block min_distance} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sky130_fd_sc_hd__buf_8]
  if {$master eq "NULL" || $master eq ""} {
    error "macro_pin_buffers: no master sky130_fd_sc_hd__buf_8"
  }
  set width [$master getWidth]
  set row_height [expr {round(2.72 * $dbu)}]
  set gap [expr {round(3.0 * $dbu)}]
  set limit [expr {$min_distance * $dbu}]
  set count 0
  set near 0
  set skipped 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set mx1 [$box xMin]
    set my1 [$box yMin]
    set mx2 [$box xMax]
    set my2 [$box yMax]
    set slot 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || ![$iterm isInputSignal]} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [regexp {^(clk|ring_clk|clk0|clk1)$} $pin_name]} {
        incr skipped
        continue
      }
      # The pin and its net's driver
      set pin_box [$iterm getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver_box [$pin getBBox]
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set driver_box [$port getBBox]
        }
      }
      if {![info exists driver_box]} {
        error "macro_pin_buffers: [$inst getName]/$pin_name has no driver"
      }
      set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2 - $px}]
      set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2 - $py}]
      unset driver_box
      if {abs($dx) + abs($dy) <= $limit} {
        incr near
        continue
      }

      # Put the buffer between the net and the pin
      regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin_name" _ base
      set base pinbuf_[string trim $base _]
      set buffer [odb::dbInst_create $block $master $base]
      if {$buffer eq "NULL" || $buffer eq ""} {
        error "macro_pin_buffers: could not create $base"
      }
      set out [odb::dbNet_create $block ${base}_n]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $iterm connect $out

      # Place it outside the edge that the pin lies on, in two staggered rows
      set distances [list [list left [expr {$px - $mx1}]] [list right [expr {$mx2 - $px}]] \
        [list bottom [expr {$py - $my1}]] [list top [expr {$my2 - $py}]]]
      set edge [lindex [lsort -integer -index 1 $distances] 0 0]
      set row [expr {$slot % 2}]
      switch $edge {
        left {
          set x [expr {$mx1 - $gap - $width * ($row + 1)}]
          set y [expr {$py - $row_height / 2}]
        }
        right {
          set x [expr {$mx2 + $gap + $width * $row}]
          set y [expr {$py - $row_height / 2}]
        }
        bottom {
          set x [expr {$px - $width / 2}]
          set y [expr {$my1 - $gap - $row_height * ($row + 1)}]
        }
        top {
          set x [expr {$px - $width / 2}]
          set y [expr {$my2 + $gap + $row_height * $row}]
        }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr slot
      incr count
    }
  }
  global_connect
  return "pin_buffers: $count macro inputs got a buf_8, $near have their driver within $min_distance um, $skipped clock or held pins keep theirs"
}
