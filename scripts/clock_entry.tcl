foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Early and late arrival of the rising clock edge at a pin, in ps.
proc edge_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock entry: no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

proc summary {label clock pins} {
  if {![llength $pins]} {
    error "clock entry: no pins in group $label"
  }
  set earliest {}
  set latest {}
  set sum 0.0
  foreach pin $pins {
    lassign [edge_arrival $clock $pin] early late
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  puts [format "clock entry: %s %-26s %5d pins  early %7.1f  mean %7.1f  late %7.1f ps" $::env(CORNER) $label [llength $pins] $earliest [expr {$sum / [llength $pins]}] $latest]
}

# REGISTERS OF THE TOP AND PARTITION CLOCK PINS
foreach clock {clk_core clk_reg} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend registers $pin
    }
  }
  summary "$clock top registers" $clock $registers
}
foreach block {u_sched u_slice0 u_slice1 u_slice2 u_slice3} {
  summary "clk_core $block pin" clk_core [get_pins $block/clk_core]
}
report_clock_latency -clocks clk_core -digits 1
