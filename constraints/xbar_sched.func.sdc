if {![info exists mode]} {
  set mode func
}
if {$mode eq "func"} {
  set period 934.5
  set setup_uncertainty 28.1
} else {
  set period 10000.0
  set setup_uncertainty 300.0
}

# CLK_CORE
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# MODE
if {$mode eq "func"} {
  # Functional mode: scan shift and test mode are off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT LOADS
# The block's timing views are written from a session that sets no_port_driver,
# because a driving cell would be counted into every arc of the view.
if {![info exists no_port_driver] || !$no_port_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PARTITION PORTS
# Every output leaves from a register and keeps 40% of the period inside,
# and every input keeps 30% to its first register. rst_n is an input like
# the others. The shares hold in shift mode too, where they exceed the 40%
# that the longer period asks.
set output_share 0.60
set input_share 0.70
set partition_inputs [get_ports {req_wait[*] req_two[*] req_one[*] req_last[*] gnt_empty[*] crd_cell_free[*] crd_cell_vc[*] crd_read_start[*] crd_start_vc[*] crd_frame_free[*] crd_frame_vc[*] crd_port_en[*] crd_port_rst[*] rb_req rb_write rb_addr[*] rb_wdata[*] rst_n}]
set partition_outputs [get_ports {gnt_valid[*] gnt_out[*] gnt_vc[*] gnt_discard[*] crd_port_idle[*] crd_out_en[*] xsel_valid[*] xsel_in[*] rb_ack rb_rdata[*] rb_error}]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $partition_inputs
set_input_delay {*}$outside -min 0.0 $partition_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $partition_outputs
set_output_delay {*}$outside -min 0.0 $partition_outputs

# SCAN
set scan_share 0.50
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
