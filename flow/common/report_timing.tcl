foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# After the tree the constraints propagate the clocks and count port
# budgets from their mean arrival. A routed layout is extracted.
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "place"}]
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(DB_FILE)].[file rootname [file tail [info script]]].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report $::env(REPORT_FILE)
set worst [worst_slack -max]
set total [total_negative_slack -max]
set out [open $report w]
puts $out "wns_ps [format %.1f [expr {min(0.0, $worst)}]]"
puts $out "tns_ps [format %.1f $total]"
puts $out "worst_setup_ps [format %.1f $worst]"
puts $out "worst_hold_ps [format %.1f [worst_slack -min]]"
puts $out "failing_endpoints [sta::endpoint_violation_count max]"
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 400 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
