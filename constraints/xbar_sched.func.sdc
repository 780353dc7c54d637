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

# SLICE INTERFACE
# A slice launches requests and credits from registers and keeps 40% of the
# period for its own side. The longest top wire, from a slice's pin to the
# scheduler's edge across the 20 um trunk band, is about 90 um, or 10% with
# repeaters. That leaves 50%, and the scheduler must reach its first register
# in 25% by the partition rule, so the input budget is set at 75% (15% spare).
# Grants go to registers behind at most 40% of logic in the slice, and the
# same top wire adds 10%, so the output budget is 50%.
set slice_inputs [get_ports {req_wait[*] req_two[*] req_one[*] req_last[*] gnt_empty[*] crd_cell_free[*] crd_cell_vc[*] crd_read_start[*] crd_start_vc[*] crd_frame_free[*] crd_frame_vc[*] crd_port_en[*] crd_port_rst[*]}]
set slice_outputs [get_ports {gnt_valid[*] gnt_out[*] gnt_vc[*] gnt_discard[*] crd_port_idle[*] crd_out_en[*]}]
if {$mode eq "func"} {
  set slice_in_share 0.75
  set slice_out_share 0.50
} else {
  set slice_in_share 0.40
  set slice_out_share 0.40
}
set_input_delay {*}$outside -max [expr {$slice_in_share * $period}] $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs
set_output_delay {*}$outside -max [expr {$slice_out_share * $period}] $slice_outputs
set_output_delay {*}$outside -min 0.0 $slice_outputs

# CROSSBAR SELECT
# xsel_* fans out to the premux and output registers of a crossbar half
# (72 bits an output) above or below the scheduler. The top keeps 60% for
# that buffer tree across the 100 um column.
if {$mode eq "func"} {
  set xsel_share 0.60
} else {
  set xsel_share 0.40
}
set xsel_outputs [get_ports {xsel_valid[*] xsel_in[*]}]
set_output_delay {*}$outside -max [expr {$xsel_share * $period}] $xsel_outputs
set_output_delay {*}$outside -min 0.0 $xsel_outputs

# REGISTER BUS AND RESET
# The register bridge and the last stage of the reset tree are registers in
# the column next to the scheduler. rst_n reaches every register of the
# block, so the block keeps half the period for its buffer tree.
if {$mode eq "func"} {
  set bus_share 0.60
  set reset_share 0.50
} else {
  set bus_share 0.40
  set reset_share 0.40
}
set bus_inputs [get_ports {rb_req rb_write rb_addr[*] rb_wdata[*]}]
set bus_outputs [get_ports {rb_ack rb_rdata[*] rb_error}]
set_input_delay {*}$outside -max [expr {$bus_share * $period}] $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max [expr {$bus_share * $period}] $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs
set_input_delay {*}$outside -max [expr {$reset_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
set scan_share [expr {$mode eq "func" ? 0.50 : 0.40}]
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
