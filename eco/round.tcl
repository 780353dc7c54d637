# LIBRARIES AND DATABASE
# The frozen database holds the masters of its own threshold voltages only.
# The others are read ahead of Liberty, so that sizing pairs them up.
read_db $::env(DB_FILE)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}

# The setup pass times the slow corner alone, as sign-off does: with both
# corners loaded the port budgets count from another register (the one
# nearest the mean at both), and the slice's outputs then read up to 13 ps
# better than sign-off's. The hold and shift passes load both, so that hold
# repair keeps setup.
set pass $::env(ECO_PASS)
set corners [expr {$pass eq "setup" ? "slow" : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# The shift pass reads the shift-mode constraints and the frozen top's
# scope, which leaves only the scan inputs' hold to mend.
set ::clock_tree_built 1
if {$pass eq "shift"} {
  read_sdc $::env(SHIFT_SDC_FILE)
  source $::env(SHIFT_SCOPE_TCL)
} else {
  read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_SETTINGS_TCL)]} {
  source $::env(ECO_SETTINGS_TCL)
}

set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set report [open $::env(REPORT_FILE) w]

proc note {text} {
  global report round pass
  puts "eco: round $round $pass, $text"
  puts $report $text
  flush $report
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $name
  foreach corner $::corners {
    read_spef -corner $corner $name
  }
}

# Failing endpoints of one check at one corner, from the path report.
proc failing_endpoints {delay corner} {
  set file [file rootname $::env(REPORT_FILE)].$delay.$corner.end
  report_checks -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 1 > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc timing_summary {stage} {
  foreach corner $::corners {
    note [format "%s %s: setup %.1f ps, tns %.1f ps, %d failing; hold %.1f ps, tns %.1f ps, %d failing" \
      $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [failing_endpoints max $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
      [failing_endpoints min $corner]]
  }
  note [format "%s limits: %d slew, %d capacitance, %d fanout" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# FROZEN CLOCK TREE
# Every net that carries a clock, with the cells that drive it, is left as
# it is, so that no repair sizes, buffers or moves the tree.
set clock_nets {}
foreach clock [all_clocks] {
  lappend clock_nets {*}[get_nets -of_objects [get_property $clock sources]]
}
set tree_cells {}
foreach net [get_nets *] {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[llength [get_property $driver clocks]] > 0} {
      lappend clock_nets $net
      lappend tree_cells [get_property $driver instance]
      break
    }
  }
}
set_dont_touch $clock_nets
set_dont_touch $tree_cells
note "[llength $clock_nets] clock nets and [llength $tree_cells] tree cells held"

# BEFORE
extract [file rootname $::env(OUT_FILE)].spef
timing_summary before

# EDITS
# Only sizes, threshold voltages and buffers change: no pin swaps, cloned or
# rebuilt gates, and no cell moves. The setup repair's last pass is left out
# because it may shift the clock tree.
proc masters {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

# Edits of one repair step by kind, against the masters before it.
proc count_edits {step previous} {
  set db [ord::get_db]
  set threshold 0
  set size 0
  set added 0
  set current [masters]
  dict for {name master} $current {
    if {![dict exists $previous $name]} {
      incr added
    } elseif {[dict get $previous $name] ne $master} {
      if {[same_pins [$db findMaster [dict get $previous $name]] [$db findMaster $master]]} {
        incr threshold
      } else {
        incr size
      }
    }
  }
  set removed [expr {[dict size $previous] + $added - [dict size $current]}]
  note "$step: $threshold threshold swaps, $size sizes, $added buffers added, $removed removed"
  return $current
}

# Whether two masters have the same outline and pins, as threshold twins do.
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [[$mterm getBBox] ll] ne [[$twin getBBox] ll] || [[$mterm getBBox] ur] ne [[$twin getBBox] ur]} {
      return 0
    }
  }
  return 1
}

remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set state [masters]
if {$pass eq "setup"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  set state [count_edits "slew and capacitance" $state]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
    -skip_last_gasp -verbose
  set state [count_edits setup $state]

  # PORT BUFFERS
  # The repairs leave the buffer at each port as it is, and the slice's
  # scheduler inputs then kept 14 ps of setup in the flow and missed in
  # sign-off. A port buffer whose worst path is short of the margin gets the
  # smallest buffer that meets it there, or else the best one.
  set sizes [lsort -real -index 1 [lmap cell [get_lib_cells -filter "is_buffer==1" */*] {
    if {[get_property $cell dont_use]} {
      continue
    }
    list $cell [get_property $cell area]
  }]]
  set port_buffers {}
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || $net in $clock_nets} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set pins [get_pins -quiet -of_objects $net -filter "direction==$direction"]
    if {[llength $pins] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $pins]] is_buffer]} {
      lappend port_buffers [get_cells -of_objects $pins]
    }
  }
  proc output_slack {cell} {
    set slack [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e30}]
  }
  foreach cell $port_buffers {
    set original [get_lib_cells -of_objects $cell]
    set best $original
    set best_slack [output_slack $cell]
    if {$best_slack >= $::env(ECO_SETUP_MARGIN)} {
      continue
    }
    foreach size $sizes {
      replace_cell $cell [lindex $size 0]
      set slack [output_slack $cell]
      if {$slack > $best_slack} {
        set best [lindex $size 0]
        set best_slack $slack
      }
      if {$slack >= $::env(ECO_SETUP_MARGIN)} {
        break
      }
    }
    replace_cell $cell $best
  }
  set state [count_edits "port buffers" $state]
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose
  set state [count_edits [expr {$pass eq "shift" ? "shift-mode hold" : "hold"}] $state]
}

# LEGALIZATION
# Every cell that kept its master is locked, so that only new and resized
# cells find legal sites.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A repair may also move a cell that it did not resize, to make room.
set moved 0
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    if {$inst in $resized} {
      incr moved
    } else {
      incr shifted
    }
  }
}
note "legalization: $moved of [llength $resized] resized cells moved, $shifted others moved"

# ROUTING
# The wires of every net on a new or moved cell, or on a cell whose new
# master has other pins, are taken away, and the router wires them again
# around the others. A threshold swap keeps its pins and wires.
set db [ord::get_db]
set rewired $added
foreach inst $resized {
  set start [dict get $before [$inst getName]]
  if {[lrange $start 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]
      || ![same_pins [$db findMaster [lindex $start 0]] [$inst getMaster]]} {
    lappend rewired $inst
  }
}
set touched {}
foreach inst $rewired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
note "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(OUT_FILE)].drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

# AFTER
extract [file rootname $::env(OUT_FILE)].spef
timing_summary after

write_db $::env(OUT_FILE)
write_def [file rootname $::env(OUT_FILE)].def
write_sdc [file rootname $::env(OUT_FILE)].sdc
write_verilog [file rootname $::env(OUT_FILE)].v
close $report
