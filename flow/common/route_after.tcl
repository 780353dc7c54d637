# ROUTER VIOLATIONS LEFT
# The router can end with a few violations at pins that its own passes
# cannot reach again, as wires routed around them stay fixed. The wires of
# every net named in its report are taken away and those nets routed
# again, for up to two rounds.
proc report_violation_nets {file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {$name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $channel
  return $nets
}

set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
  set names [report_violation_nets $drc_file]
  if {[llength $names] == 0} {
    break
  }
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route: round $round, wires of $cleared nets with violations taken away and routed again: $names"
  detailed_route {*}$::all_args
}
set left [report_violation_nets $drc_file]
puts "route: [llength $left] nets with violations left after the router's extra rounds"
