set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry 10% instead of 5%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# MAC INTERFACE
# The top gives the MAC 40% of the period outside the chip. Its port
# buffer and the wire from the die edge take another 5%, which leaves the
# slice 55% from the pin to its first register.
set mac_share 0.45
set mac_inputs [get_ports {rx_valid[*] rx_data[*] rx_last[*] rx_half[*] rx_error[*] rx_vc[*] tx_ready[*] rdy_out_ready[*] rdy_in_valid[*] rdy_in_vc[*]}]
set mac_outputs [get_ports {rx_ready[*] tx_valid[*] tx_data[*] tx_last[*] tx_half[*] tx_vc[*] rdy_out_valid[*] rdy_out_vc[*] rdy_in_ready[*]}]
set_input_delay {*}$outside -max [expr {$mac_share * $period}] $mac_inputs
set_input_delay {*}$outside -min 0.0 $mac_inputs
set_output_delay {*}$outside -max [expr {$mac_share * $period}] $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# CROSSBAR INTERFACE
# xo_cell and xi_cell run register to register between the slice and the
# crossbar half at the top. The top's wire, its trunk buffering and its
# register take 60%, and the slice keeps 40% for its own register and pin.
set crossbar_share 0.60
set_input_delay {*}$outside -max [expr {$crossbar_share * $period}] [get_ports {xi_cell[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {xi_cell[*]}]
set_output_delay {*}$outside -max [expr {$crossbar_share * $period}] [get_ports {xo_cell[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {xo_cell[*]}]

# SCHEDULER INTERFACE
# The scheduler launches from registers and captures in a register behind
# at most a quarter of the period of logic. With its wire across the
# centre column (about 10%) and 5% of margin that is 40% outside.
set scheduler_share 0.40
set scheduler_inputs [get_ports {sch_gnt_valid[*] sch_gnt_out[*] sch_gnt_vc[*] sch_gnt_discard[*] sch_port_idle[*] sch_out_en[*]}]
set scheduler_outputs [get_ports {sch_req_wait[*] sch_req_two[*] sch_req_one[*] sch_req_last[*] sch_gnt_empty[*] sch_cell_free[*] sch_cell_vc[*] sch_read_start[*] sch_start_vc[*] sch_frame_free[*] sch_frame_vc[*] sch_port_en[*] sch_port_rst[*]}]
set_input_delay {*}$outside -max [expr {$scheduler_share * $period}] $scheduler_inputs
set_input_delay {*}$outside -min 0.0 $scheduler_inputs
set_output_delay {*}$outside -max [expr {$scheduler_share * $period}] $scheduler_outputs
set_output_delay {*}$outside -min 0.0 $scheduler_outputs

# REGISTER BUS AND RESET
# The register bridge and the last stage of the reset tree are registers
# in the centre column, on the same terms as the scheduler.
set control_share 0.40
set control_inputs [get_ports {rst_n rb_req rb_write rb_addr[*] rb_wdata[*]}]
set control_outputs [get_ports {rb_ack rb_rdata[*] rb_error}]
set_input_delay {*}$outside -max [expr {$control_share * $period}] $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max [expr {$control_share * $period}] $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# SCAN
set scan_share 0.50
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
