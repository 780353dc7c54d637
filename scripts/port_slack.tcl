foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PORT GROUPS
# As the partitions' constraints group them for their budgets.
set groups(xbar_slice) {
  stream_in in {rx_valid[*] rx_data[*] rx_last[*] rx_half[*] rx_error[*] rx_vc[*] tx_ready[*] rdy_out_ready[*] rdy_in_valid[*] rdy_in_vc[*]}
  stream_out out {rx_ready[*] tx_valid[*] tx_data[*] tx_last[*] tx_half[*] tx_vc[*] rdy_out_valid[*] rdy_out_vc[*] rdy_in_ready[*]}
  crossbar_in in {xi_cell[*]}
  crossbar_out out {xo_cell[*]}
  partition_in in {sch_gnt_valid[*] sch_gnt_out[*] sch_gnt_vc[*] sch_gnt_discard[*] sch_port_idle[*] sch_out_en[*] rb_req rb_write rb_addr[*] rb_wdata[*] rst_n}
  partition_out out {sch_req_wait[*] sch_req_two[*] sch_req_one[*] sch_req_last[*] sch_gnt_empty[*] sch_cell_free[*] sch_cell_vc[*] sch_read_start[*] sch_start_vc[*] sch_frame_free[*] sch_frame_vc[*] sch_port_en[*] sch_port_rst[*] rb_ack rb_rdata[*] rb_error}
  scan_in in {scan_in[*]}
  scan_out out {scan_out[*]}
}
set groups(xbar_sched) {
  partition_in in {req_wait[*] req_two[*] req_one[*] req_last[*] gnt_empty[*] crd_cell_free[*] crd_cell_vc[*] crd_read_start[*] crd_start_vc[*] crd_frame_free[*] crd_frame_vc[*] crd_port_en[*] crd_port_rst[*] rb_req rb_write rb_addr[*] rb_wdata[*] rst_n}
  partition_out out {gnt_valid[*] gnt_out[*] gnt_vc[*] gnt_discard[*] crd_port_idle[*] crd_out_en[*] xsel_valid[*] xsel_in[*] rb_ack rb_rdata[*] rb_error}
  scan_in in {scan_in[*]}
  scan_out out {scan_out[*]}
}

# WORST SLACK A GROUP
# A group whose paths are all false in this mode reports none.
set label "$::env(DESIGN_NAME) $::env(MODE) $::env(CORNER)"
foreach {name direction patterns} $groups($::env(DESIGN_NAME)) {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "port slack: group $name matches no port"
  }
  set figures {}
  foreach {check delay} {setup max hold min} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      lappend figures "$check none"
      continue
    }
    set path [lindex $paths 0]
    set port [expr {$direction eq "in" ? [get_full_name [get_property $path startpoint]] : [get_full_name [get_property $path endpoint]]}]
    lappend figures [format "%s %.1f (%s)" $check [get_property $path slack] $port]
  }
  puts [format "port slack: %s %-13s %4d ports  %s" $label $name [llength $ports] [join $figures "  "]]
}
