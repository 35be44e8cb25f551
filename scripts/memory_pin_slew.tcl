# Memory address and mask pin slews
# Reads the routed top flat with its partitions and writes, at one corner, the largest rise or fall
# slew on the addr0, addr1 and wmask0 pins of every SRAM, the worst pin of each bus, and each pin's slew.

source scripts/flat_load.tcl
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set memories [get_cells -filter "ref_name == $sram_master" *]
if {[llength $memories] != 8} {
  error "expected 8 instances of $sram_master, found [llength $memories]"
}
set pin_file [open $session_dir/pins.tsv w]
set count 0
foreach bus {addr0 addr1 wmask0} {
  set worst_slew 0.0
  set worst_pin ""
  foreach memory $memories {
    set pins [get_pins -quiet [get_full_name $memory]/$bus\[*\]]
    if {[llength $pins] == 0} {
      error "[get_full_name $memory] has no $bus pins"
    }
    foreach pin $pins {
      set slew 0.0
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value] || $value <= 0} {
          error "the $edge slew of [get_full_name $pin] is '$value'"
        }
        set slew [expr {max($slew, $value)}]
      }
      puts $pin_file [format "%s\t%.4f" [get_full_name $pin] $slew]
      incr count
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "memory_pin_slew: %s worst %.4f ns at %s" $bus $worst_slew $worst_pin]
  puts $results [format "%s %.4f %s" $bus $worst_slew $worst_pin]
}
close $pin_file
puts $results "pins $count"
puts $results "complete 1"
close $results
