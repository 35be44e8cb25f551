# Antenna areas for a block's abstract

# Read one antenna area of a pin of a kit cell
proc kit_pin_area {cell_text master pin keyword} {
  if {![regexp "\nMACRO $master\n.*?\n  PIN $pin\n(.*?)\n  END $pin\n" $cell_text -> pin_text]
      || ![regexp "$keyword\\s+(\[0-9.\]+)\\s*;" $pin_text -> area]} {
    error "abstract: no $keyword for $master/$pin in the kit's cell abstract"
  }
  return $area
}

# Add antenna areas to the pins of an abstract written from the current block
# write_abstract_lef gives no antenna values, so a router above the block
# sees no gates behind its inputs. Every input gets input_area um2 of gate,
# or with input_area "loads" the gate area of the cells that it feeds; the
# areas come from the kit's cell abstracts. Outputs get no drain area: a
# driver protects a wire only from the metal that joins it, and the block's
# driver may reach its pin only through a metal above the pin's own, while
# the router above counts a macro pin's drain from the pin's layer up. Each
# net from an output is therefore checked above the block as though nothing
# drove it. Returns a report line.
proc abstract_add_antenna {lef_path input_area} {
  set cell_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  set channel [open $cell_lef r]
  set cell_text [read $channel]
  close $channel

  # Sum the gate areas behind each input
  set gate_areas [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && $input_area eq "loads"} {
      set area 0.0
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          set mterm [$pin getMTerm]
          set area [expr {$area + [kit_pin_area $cell_text [[$mterm getMaster] getName] [$mterm getName] ANTENNAGATEAREA]}]
        }
      }
      dict set gate_areas [$bterm getName] [format %.6f $area]
    }
  }

  # Write the areas into the abstract
  set channel [open $lef_path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set inputs 0
  set pin_name ""
  foreach line $lines {
    if {[regexp {ANTENNA} $line]} {
      error "abstract: $lef_path already has antenna values"
    }
    regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name
    lappend result $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      if {$input_area ne "loads"} {
        lappend result "    ANTENNAGATEAREA $input_area ;"
      } elseif {[dict exists $gate_areas $pin_name]} {
        lappend result "    ANTENNAGATEAREA [dict get $gate_areas $pin_name] ;"
      } else {
        error "abstract: no gate area for input $pin_name"
      }
      incr inputs
    }
  }
  if {$inputs == 0} {
    error "abstract: no input pins found in $lef_path"
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  return "gate area added to $inputs input pins, no drain area to output pins"
}
