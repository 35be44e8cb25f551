# Drivers beside the window memories' address and mask pins
#
# The kit's Liberty of the memory gives addr0, addr1 and wmask0 a
# max_transition of 0.04 ns, and its setup and hold tables for those pins
# stop at 0.04 ns of input slew. The memory's Liberty measures slew from 10%
# to 90% and the cells' from 20% to 80%, so the timer takes a cell's slew
# times 4/3 at the memory pin: the driver must reach the pin (6.9 fF) within
# 0.030 ns as the cells measure it. At ss_100C_1v60 a buf_16 rises in
# 0.051 ns into 10.8 fF, an inv_16 in 0.034 ns into 9.8 fF from a sharp
# input, and a clkinv_16 in 0.027 ns into 10.6 fF (kit Liberty). So each
# such pin gets its own chain: a buf_8 that takes the net's slew, an inv_16
# that gives a sharp input, and a clkinv_16 beside the pin; the two
# inverters keep the polarity. On trial t53's placement (estimated wires,
# ss) this chain left the worst of the 176 pins at 0.0372 ns, buf_16,
# inv_16 and clkinv_16 at 0.0373 ns, and buf_8 with two inv_16 at 0.0443 ns
# (all 176 over). The inverters and the nets inside the chain are
# dont_touch, so that no later repair resizes them or buffers the pin's net.
# The buf_8 and the net into it stay free for repair: with the buf_8 held
# too, top-26's routed ECO stopped in its hold repair on RSZ-3009 (a table
# port's address register whose only load was a held cell).
#
# memory_pin_drivers places the chains next to the pins and returns their
# count. The caller legalizes, then calls memory_pin_driver_hold, which sets
# dont_touch (after global_connect, which skips dont_touch cells).

proc memory_pin_drivers {block {chain {buf_8 inv_16 clkinv_16}}} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set masters [dict create]
  set outputs [dict create]
  foreach stage {s1 s2 s3} cell $chain {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL" || $master eq ""} {
      error "memory_pin_drivers: no master sky130_fd_sc_hd__$cell for stage $stage"
    }
    dict set masters $stage $master
    dict set outputs $stage [expr {[string match inv* $cell] || [string match clkinv* $cell] ? "Y" : "X"}]
  }
  set row_height [expr {round(2.72 * $dbu)}]
  set gap [expr {round(3.0 * $dbu)}]
  set count 0
  set memories 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    incr memories
    set box [$inst getBBox]
    set mx1 [$box xMin]
    set my1 [$box yMin]
    set mx2 [$box xMax]
    set my2 [$box yMax]
    set pins 0
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(addr0|addr1|wmask0)\[\d+\]$} $pin_name]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        error "memory_pin_drivers: [$inst getName]/$pin_name has no net"
      }
      incr pins
      # The pin's edge and the direction away from the memory
      set pin_box [$iterm getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set distances [list [list left [expr {$px - $mx1}]] [list right [expr {$mx2 - $px}]] \
        [list bottom [expr {$py - $my1}]] [list top [expr {$my2 - $py}]]]
      set edge [lindex [lsort -integer -index 1 $distances] 0 0]

      # Build the chain: net -> s1 -> n1 -> s2 -> n2 -> s3 -> n3 -> pin
      regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin_name" _ base
      set base memdrv_[string trim $base _]
      set previous $net
      $iterm disconnect
      set cells {}
      foreach stage {s1 s2 s3} {
        set cell [odb::dbInst_create $block [dict get $masters $stage] ${base}_$stage]
        if {$cell eq "NULL" || $cell eq ""} {
          error "memory_pin_drivers: could not create ${base}_$stage"
        }
        set out [odb::dbNet_create $block ${base}_[string map {s n} $stage]]
        [$cell findITerm A] connect $previous
        [$cell findITerm [dict get $outputs $stage]] connect $out
        lappend cells $cell
        set previous $out
      }
      $iterm connect $previous

      # Place s3 beside the pin, s2 and s1 further out
      set step 0
      foreach cell [lreverse $cells] {
        set width [[$cell getMaster] getWidth]
        switch $edge {
          left {
            set x [expr {$mx1 - $gap - $width * ($step + 1)}]
            set y [expr {$py - $row_height / 2}]
          }
          right {
            set x [expr {$mx2 + $gap + $width * $step}]
            set y [expr {$py - $row_height / 2}]
          }
          bottom {
            set x [expr {$px - $width / 2}]
            set y [expr {$my1 - $gap - $row_height * ($step + 1)}]
          }
          top {
            set x [expr {$px - $width / 2}]
            set y [expr {$my2 + $gap + $row_height * $step}]
          }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr step
      }
      incr count
    }
    if {$pins != 22} {
      error "memory_pin_drivers: [$inst getName] has $pins address and mask pins, expected 22"
    }
  }
  if {$memories != 8} {
    error "memory_pin_drivers: found $memories memories, expected 8"
  }
  global_connect
  return $count
}

# Mark the chains' inverters and the nets inside the chains dont_touch
proc memory_pin_driver_hold {block} {
  set cells 0
  foreach inst [$block getInsts] {
    if {[regexp {^memdrv_.*_s[23]$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr cells
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {[regexp {^memdrv_.*_n[123]$} [$net getName]]} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  if {$cells != 352 || $nets != 528} {
    error "memory_pin_driver_hold: found $cells inverters and $nets nets, expected 352 and 528"
  }
  return $cells
}
