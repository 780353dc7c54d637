# Bad input: trunk bands narrowed to 10 um. The track plan must refuse them.
source [file join [file dirname [info script]] load_case.tcl]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && ([$box xMax] == [$sched xMin] || [$box xMin] == [$sched xMax])} {
    odb::dbBlockage_destroy $blockage
  }
}
set narrow [expr {10 * $dbu}]
odb::dbBlockage_create $block [expr {[$sched xMin] - $narrow}] [$sched yMin] [$sched xMin] [$sched yMax]
odb::dbBlockage_create $block [$sched xMax] [$sched yMin] [expr {[$sched xMax] + $narrow}] [$sched yMax]
set track_plan_report $::env(CASE_OUT)
source scripts/track_plan.tcl
