# The trunk track plan on the top's swapped database, with its report
# printed. Run in OpenROAD from the project's root.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef build/xbar_slice/views/xbar_slice.lef build/xbar_sched/views/xbar_sched.lef] {
  read_lef $lef
}
read_def $::env(TRACK_PLAN_DEF)
set track_plan_report build/xbar_top/track_plan.rpt
set trunk_halves {u_xbar_south u_xbar_north}
source scripts/track_plan.tcl
set report [open $track_plan_report]
puts [read $report]
close $report
