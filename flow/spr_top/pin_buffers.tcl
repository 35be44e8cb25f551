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
# macro_pin_buffers gives a signal input of a macro its own buf_8 when the
# net's driver stands more than min_distance um from the pin, or more than
# fenced_distance um where a unit's fence lies along the pin's edge, and
# returns a report line. Such a fence (a router list's, 10 um above its
# partition's north edge) leaves only the channel between the two for cells
# outside it: in top-28's second global route stage, whose buffers were all
# put in that channel, the legalizer moved 327 of the 505 partition inputs'
# buffers over 100 um from their pins, and the antenna repair's diodes for
# those nets went as far (up to 55 on a net). A buffer at such an edge
# therefore joins the fence and stands in its lowest rows above the pin,
# about 15 um from it, and the net from the unit's driver to it stays in
# the fence. Elsewhere the buffer stands just outside the macro's edge at
# the pin, in two staggered rows. The global route stage asks for 50 um
# and 15 um. A net that the global router leads a long way round still
# breaks the rule: with 50 um and no fenced buffers, window[158], driven
# from within 50 um, had a met3 side-area ratio of 7,656 on the 0.06 um2
# gate (about 290 um of met3).
# Clock nets and held nets (the memory pin drivers) keep their wiring. The
# caller legalizes.

proc macro_pin_buffers {block min_distance fenced_distance} {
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
  set fenced_limit [expr {$fenced_distance * $dbu}]
  set reach [expr {round(20.0 * $dbu)}]
  set rows 5
  set fence_slots [dict create]
  set fenced 0
  # Fence boxes, each with its group
  set fence_boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fence_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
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

      # The edge that the pin lies on, and a fence along it over the pin
      set distances [list [list left [expr {$px - $mx1}]] [list right [expr {$mx2 - $px}]] \
        [list bottom [expr {$py - $my1}]] [list top [expr {$my2 - $py}]]]
      set edge [lindex [lsort -integer -index 1 $distances] 0 0]
      set fence ""
      foreach entry $fence_boxes {
        lassign $entry group fx1 fy1 fx2 fy2
        set along [switch $edge {
          left {expr {$py > $fy1 && $py < $fy2 && $fx2 <= $mx1 && $mx1 - $fx2 <= $reach}}
          right {expr {$py > $fy1 && $py < $fy2 && $fx1 >= $mx2 && $fx1 - $mx2 <= $reach}}
          bottom {expr {$px > $fx1 && $px < $fx2 && $fy2 <= $my1 && $my1 - $fy2 <= $reach}}
          top {expr {$px > $fx1 && $px < $fx2 && $fy1 >= $my2 && $fy1 - $my2 <= $reach}}
        }]
        if {$along} {
          set fence $entry
          break
        }
      }
      if {abs($dx) + abs($dy) <= ($fence eq "" ? $limit : $fenced_limit)} {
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

      if {$fence ne ""} {
        # In the fence's rows nearest the pin, from its second row in, as
        # the fences' members stand (groups.tcl)
        lassign $fence group fx1 fy1 fx2 fy2
        $group addInst $buffer
        dict incr fence_slots [$group getName]
        set row [expr {[dict get $fence_slots [$group getName]] % $rows}]
        switch $edge {
          left {
            set x [expr {$fx2 - $row_height - $width * ($row + 1)}]
            set y [expr {$py - $row_height / 2}]
          }
          right {
            set x [expr {$fx1 + $row_height + $width * $row}]
            set y [expr {$py - $row_height / 2}]
          }
          bottom {
            set x [expr {$px - $width / 2}]
            set y [expr {$fy2 - $row_height * ($row + 2)}]
          }
          top {
            set x [expr {$px - $width / 2}]
            set y [expr {$fy1 + $row_height * ($row + 1)}]
          }
        }
        incr fenced
      } else {
        # Outside the edge that the pin lies on, in two staggered rows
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
        incr slot
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  return "pin_buffers: $count macro inputs got a buf_8 ($fenced of them in the fence along their edge), $near have their driver within $min_distance um ($fenced_distance um along a fence), $skipped clock or held pins keep theirs"
}
