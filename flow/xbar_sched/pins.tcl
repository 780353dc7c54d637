# PIN PLAN
# Requests, grants and credits of slice k use bits 4k to 4k+3 of the
# per-port vectors and bits wk to wk+w-1 of the request vectors, where w,
# 64 NUM_VC, is read off the netlist's req_wait port. Slices 0
# and 2 sit west of the column and slices 1 and 3 east, with 0 and 1 south.
# Crossbar selects of outputs 0 to 7 leave south and of 8 to 15 north.

proc bus_bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

proc request_width {} {
  set block [ord::get_db_block]
  set bits 0
  while {[$block findBTerm "req_wait\[$bits\]"] ne "NULL"} {
    incr bits
  }
  if {$bits == 0 || $bits % 64 != 0} {
    utl::error FLW 901 "req_wait has $bits bits, expected 64 NUM_VC per slice times 4"
  }
  return [expr {$bits / 4}]
}

proc slice_pins {slice} {
  set pins {}
  set width [request_width]
  set low [expr {$width * $slice}]
  foreach name {req_wait req_two req_one} {
    lappend pins {*}[bus_bits $name $low [expr {$low + $width - 1}]]
  }
  set port [expr {4 * $slice}]
  foreach name {req_last gnt_valid gnt_discard gnt_empty crd_cell_free crd_read_start crd_frame_free crd_port_en crd_port_rst crd_port_idle crd_out_en} {
    lappend pins {*}[bus_bits $name $port [expr {$port + 3}]]
  }
  lappend pins {*}[bus_bits gnt_out [expr {4 * $port}] [expr {4 * $port + 15}]]
  foreach name {gnt_vc crd_cell_vc crd_start_vc crd_frame_vc} {
    lappend pins {*}[bus_bits $name [expr {2 * $port}] [expr {2 * $port + 7}]]
  }
  return $pins
}

proc xsel_pins {first} {
  set pins [bus_bits xsel_valid $first [expr {$first + 7}]]
  lappend pins {*}[bus_bits xsel_in [expr {4 * $first}] [expr {4 * $first + 31}]]
  return $pins
}

# Spread pins evenly over one stretch of an edge, each on its own track.
proc place_edge_pins {side from to layer pins} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count pitch
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set size [list 0.3 $width]
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set size [list $width 0.3]
  }
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$pitch / double($dbu)}]
  set first [expr {int(ceil(($from - $origin) / $pitch))}]
  set last [expr {int(floor(($to - $origin) / $pitch))}]
  set tracks [expr {$last - $first + 1}]
  set count [llength $pins]
  if {$count > $tracks} {
    utl::error FLW 900 "$count pins do not fit on the $tracks $layer tracks of the $side edge from $from to $to um"
  }
  set index 0
  foreach pin $pins {
    set along [expr {$origin + $pitch * ($first + ($index * $tracks) / $count)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu) + 0.15}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 0.15}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + 0.15}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.15}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$height / 2}]

# SLICE SIDES
# The clock, reset, register bus and scan enter at the middle of the west
# edge, where the top's middle channel meets the column.
set control_pins {clk_core rst_n rb_req rb_write rb_ack rb_error scan_en test_mode}
lappend control_pins {*}[bus_bits rb_addr 0 11] {*}[bus_bits rb_wdata 0 31] {*}[bus_bits rb_rdata 0 31]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
lappend control_pins {*}[bus_bits scan_in 0 [expr {$chains - 1}]] {*}[bus_bits scan_out 0 [expr {$chains - 1}]]
set control_half 3.0
place_edge_pins west 1.0 [expr {$middle - $control_half}] M4 [slice_pins 0]
place_edge_pins west [expr {$middle - $control_half}] [expr {$middle + $control_half}] M4 $control_pins
# The north slices are mirrored about x at the top, so their pins come in
# the other order.
place_edge_pins west [expr {$middle + $control_half}] [expr {$height - 1.0}] M4 [lreverse [slice_pins 2]]
place_edge_pins east 1.0 [expr {$middle - $control_half}] M4 [slice_pins 1]
place_edge_pins east [expr {$middle + $control_half}] [expr {$height - 1.0}] M4 [lreverse [slice_pins 3]]

# CROSSBAR SIDES
place_edge_pins south 2.0 [expr {$width - 2.0}] M5 [xsel_pins 0]
place_edge_pins north 2.0 [expr {$width - 2.0}] M5 [xsel_pins 8]
