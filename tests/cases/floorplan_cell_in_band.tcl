# Bad input: one standard cell moved into the west trunk band.
source [file join [file dirname [info script]] load_case.tcl]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAP* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$sched xMin] - 10 * $dbu}] [expr {[$sched yMin] + 27 * $dbu}]
    break
  }
}
write_def $::env(CASE_OUT)
