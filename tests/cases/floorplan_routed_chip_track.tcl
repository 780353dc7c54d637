# Bad input: three signal nets routed onto chip M7 tracks, one by a wire, one
# by the M7 part of a via and one by a patch beside a wire that is between
# the tracks. Chip tracks lie at x = 0.016 + 0.192 k um.
source [file join [file dirname [info script]] load_case.tcl]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    lappend nets $net
  }
  if {[llength $nets] == 3} {
    break
  }
}
proc track {k} {
  return [expr {16 + 192 * $k}]
}
set y [expr {200 * $dbu}]
set encoder [odb::dbWireEncoder]

# WIRE
$encoder begin [odb::dbWire_create [lindex $nets 0]]
$encoder newPath $m7 ROUTED
$encoder addPoint [track 500] $y
$encoder addPoint [track 500] [expr {$y + 5000}]
$encoder end

# VIA
$encoder begin [odb::dbWire_create [lindex $nets 1]]
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {[track 800] - 2000}] $y
$encoder addPoint [track 800] $y
$encoder addTechVia $via
$encoder end

# PATCH
$encoder begin [odb::dbWire_create [lindex $nets 2]]
$encoder newPath $m7 ROUTED
$encoder addPoint [expr {[track 1100] + 96}] $y
$encoder addPoint [expr {[track 1100] + 96}] [expr {$y + 5000}]
$encoder addRect -110 -20 -70 20
$encoder end

puts "routed [lmap net $nets {$net getName}]"
write_def $::env(CASE_OUT)
