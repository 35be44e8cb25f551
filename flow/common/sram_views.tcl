# SRAM run-time views

set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out_dir [lindex $argv 0]
set lib_in [lindex [concat [lrange $argv 1 end] $kit/lib/${macro}_TT_1p8V_25C.lib] 0]
set lef_in [lindex [concat [lrange $argv 2 end] $kit/lef/$macro.lef] 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh sram_views.tcl OUT_DIR ?LIBERTY LEF?"
  exit 2
}
file mkdir $out_dir

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

proc fail {message} {
  puts stderr "sram_views: $message"
  exit 1
}

# Read the kit Liberty
puts "sram_views: reading $lib_in"
set lib_lines [split [read_text $lib_in] "\n"]
set result [list "/* Run-time copy of $macro, written by flow/common/sram_views.tcl */"]
set signoff_result [list "/* Sign-off copy of $macro with the kit's slew limits, written by flow/common/sram_views.tcl */"]

# Drop the 0.04 ns slew limit on address and mask buses in the flow's copy
# The limit stops repair_design at the slow corner; the flow meets it with
# its own drivers beside the pins (flow/spr_top/memory_drivers.tcl). The
# sign-off copy keeps it, so that sign-off judges the kit's limit.
set removed {}
set bus ""
set depth 0
set timing_depth -1
set arc_type ""
set added {}
foreach line $lib_lines {
  if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
    set bus $name
  }
  if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    if {$bus ni {addr0 addr1 wmask0}} {
      fail "unexpected 0.04 ns max_transition in bus $bus"
    }
    lappend removed $bus
    lappend signoff_result $line
    continue
  }
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_depth $depth
    set arc_type ""
  }
  if {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
    set arc_type $type
  }
  lappend result $line
  lappend signoff_result $line
  incr depth [regexp -all {\{} $line]
  incr depth -[regexp -all {\}} $line]

  # Add the rising-edge hold arc behind the falling-edge read arc
  if {$timing_depth >= 0 && $depth == $timing_depth} {
    set timing_depth -1
    if {$arc_type eq "falling_edge" && $bus in {dout0 dout1}} {
      set clock [expr {$bus eq "dout0" ? "clk0" : "clk1"}]
      lappend added $bus
      set arc [list \
        "        /* Estimate: the read data is not held past the next rising edge of $clock," \
        "           and the kit gives only falling-edge arcs. This 0 ns rising-edge arc lets" \
        "           hold be timed from the rising edge. It never sets a maximum delay. */" \
        "        timing(){" \
        "            timing_sense : non_unate;" \
        "            related_pin : \"$clock\";" \
        "            timing_type : rising_edge;" \
        "            cell_rise(scalar) {" \
        "                values(\"0.0\");" \
        "            }" \
        "            cell_fall(scalar) {" \
        "                values(\"0.0\");" \
        "            }" \
        "            rise_transition(scalar) {" \
        "                values(\"0.016\");" \
        "            }" \
        "            fall_transition(scalar) {" \
        "                values(\"0.016\");" \
        "            }" \
        "        }"]
      lappend result {*}$arc
      lappend signoff_result {*}$arc
    }
  }
}
if {$depth != 0} {
  fail "unbalanced braces in $lib_in"
}
if {[lsort $removed] ne {addr0 addr1 wmask0}} {
  fail "expected the 0.04 ns limit on addr0, addr1 and wmask0, found: $removed"
}
if {[lsort $added] ne {dout0 dout1}} {
  fail "expected one falling-edge arc on dout0 and on dout1, found: $added"
}
write_text $out_dir/$macro.lib "[join $result "\n"]"
puts "sram_views: wrote $out_dir/$macro.lib (limit removed on $removed, rising-edge arcs on $added)"
file mkdir $out_dir/signoff
write_text $out_dir/signoff/$macro.lib "[join $signoff_result "\n"]"
puts "sram_views: wrote $out_dir/signoff/$macro.lib (kit limits kept on $removed, rising-edge arcs on $added)"

# Add a gate area to every input pin of the LEF
# Without it the router's antenna check cannot see the macro's gates.
puts "sram_views: reading $lef_in"
set lef_lines [split [read_text $lef_in] "\n"]
set result [list "# Run-time copy of $macro, written by flow/common/sram_views.tcl"]
set inputs 0
foreach line $lef_lines {
  if {[regexp {ANTENNA} $line]} {
    fail "$lef_in already has antenna values"
  }
  lappend result $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    lappend result "      ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
if {$inputs != 59} {
  fail "expected 59 input pins in $lef_in, found $inputs"
}
write_text $out_dir/$macro.lef "[join $result "\n"]"
puts "sram_views: wrote $out_dir/$macro.lef (gate area on $inputs input pins)"
