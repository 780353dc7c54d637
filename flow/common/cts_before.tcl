# CLOCK WIRES
# The tree is routed on M5 and above, while the platform's default clock RC
# is near M2's, which makes the builder insert far more buffers than needed.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder gives the memories a tree of their own, clocked well
# ahead of the registers, and hold repair then pays for the gap. Their clock
# pins are taken off the net here and hung on the nearest register leaf
# once the tree is built (cts_after.tcl).
global macro_clock_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  set clocks 0
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
    incr clocks
  }
  if {$clocks == 0} {
    utl::error FLW 920 "memory [$inst getName] has no connected clock pin"
  }
}
puts "cts: [llength $macro_clock_pins] memory clock pins taken off the tree"
