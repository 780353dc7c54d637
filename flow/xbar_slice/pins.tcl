set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

set bank [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set column_width [expr {floor((2 * $bank_width + $::env(SLICE_CHANNEL)) / 0.054 + 1e-6) * 0.054}]

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins go at even steps along a stretch of an edge, on the layers given in
# turn; the tool moves each one onto the edge and the nearest free track.
proc spread {names edge from to layers} {
  set block [ord::get_db_block]
  set die_right [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge eq "south"} {
      set location [list $along 0.0]
    } else {
      set location [list $die_right $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# MAC EDGE
# Port p's streams leave the south edge below its own column.
foreach port {0 1 2 3} {
  set names {}
  foreach name {rx_valid rx_ready} {
    lappend names "$name\[$port\]"
  }
  lappend names {*}[bits rx_data [expr {64 * $port}] [expr {64 * $port + 63}]]
  foreach name {rx_last rx_half rx_error} {
    lappend names "$name\[$port\]"
  }
  lappend names {*}[bits rx_vc [expr {2 * $port}] [expr {2 * $port + 1}]]
  foreach name {rdy_in_valid rdy_in_ready} {
    lappend names "$name\[$port\]"
  }
  lappend names {*}[bits rdy_in_vc [expr {2 * $port}] [expr {2 * $port + 1}]]
  foreach name {tx_valid tx_ready} {
    lappend names "$name\[$port\]"
  }
  lappend names {*}[bits tx_data [expr {64 * $port}] [expr {64 * $port + 63}]]
  foreach name {tx_last tx_half} {
    lappend names "$name\[$port\]"
  }
  lappend names {*}[bits tx_vc [expr {2 * $port}] [expr {2 * $port + 1}]]
  foreach name {rdy_out_valid rdy_out_ready} {
    lappend names "$name\[$port\]"
  }
  lappend names {*}[bits rdy_out_vc [expr {2 * $port}] [expr {2 * $port + 1}]]
  set left [expr {$core_left + $port * $column_width}]
  spread $names south [expr {$left + 1.0}] [expr {$left + $column_width - 1.0}] M5
}

# CROSSBAR EDGE
# Cell words meet the south crossbar half, so they take the lower part of
# the east edge, port 0 lowest. East pins use M4 alone: the slice is placed
# mirrored about x at the top, and no offset puts both M4 and M6 pins of a
# mirrored copy on the top's tracks.
set crossbar_top [expr {0.45 * $die_top}]
set names {}
foreach port {0 1 2 3} {
  for {set bit [expr {72 * $port}]} {$bit < 72 * $port + 72} {incr bit} {
    lappend names "xo_cell\[$bit\]" "xi_cell\[$bit\]"
  }
}
spread $names east 1.0 $crossbar_top M4

# SCHEDULER, REGISTER BUS AND SCAN
# A port's requests are 16 NUM_VC bits, read off the netlist.
set request_bits 0
while {[$block findBTerm "sch_req_wait\[$request_bits\]"] ne "NULL"} {
  incr request_bits
}
if {$request_bits == 0 || $request_bits % 64 != 0} {
  utl::error FLW 902 "sch_req_wait has $request_bits bits, expected 16 NUM_VC per port times 4"
}

# The scheduler's pins face the top of the slice's east edge, in the
# scheduler's own order, so that no net between them runs along the trunk
# bands. The mirrored slices at the top see the same order reversed, which
# the scheduler's pin plan follows.
set names {}
foreach name {sch_req_wait sch_req_two sch_req_one} {
  lappend names {*}[bits $name 0 [expr {$request_bits - 1}]]
}
foreach name {sch_req_last sch_gnt_valid sch_gnt_discard sch_gnt_empty sch_cell_free sch_read_start sch_frame_free sch_port_en sch_port_rst sch_port_idle} {
  lappend names {*}[bits $name 0 3]
}
lappend names {*}[bits sch_out_en 0 15]
lappend names {*}[bits sch_gnt_out 0 15]
foreach name {sch_gnt_vc sch_cell_vc sch_start_vc sch_frame_vc} {
  lappend names {*}[bits $name 0 7]
}
set sched_top [expr {$die_top - 1.6}]
set sched_bottom [expr {$sched_top - $::env(SLICE_SCHED_SPAN)}]
spread $names east $sched_bottom $sched_top M4

# The register bus, reset and scan take the rest of the edge.
set names {}
lappend names rst_n rb_req rb_write rb_ack rb_error
lappend names {*}[bits rb_addr 0 11]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "rb_wdata\[$bit\]" "rb_rdata\[$bit\]"
}
lappend names scan_en test_mode
for {set bit 0} {$bit < 10} {incr bit} {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
spread $names east [expr {$crossbar_top + 1.0}] [expr {$sched_bottom - 1.0}] M4

# CLOCK
# The clock enters at the north-east corner, the one nearest the die centre.
place_pin -pin_name clk_core -layer M4 -location [list $die_right [expr {$die_top - 1.0}]] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
