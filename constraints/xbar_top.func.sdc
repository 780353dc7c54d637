if {![info exists mode]} {
  set mode func
}
if {$mode eq "func"} {
  set core_period 934.5
  set core_setup_uncertainty 28.1
  set reg_period 4000.0
  set reg_setup_uncertainty 120.0
} else {
  set core_period 10000.0
  set core_setup_uncertainty 300.0
  set reg_period 10000.0
  set reg_setup_uncertainty 300.0
}

# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# CLK_REG
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks clk_reg]
set_clock_uncertainty -hold 8.0 [get_clocks clk_reg]

# MODE
if {$mode eq "func"} {
  # Functional mode: scan shift and test mode are off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: every scan flop takes its scan input, clock gates are open
  # and the memories are held off.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# MAC AND FABRIC PORTS
# The MACs keep 40% of the period outside the core and the fabric links 50%.
# In shift mode every port has 40% of the 10 ns period.
set stream_inputs {rx_valid rx_data rx_last rx_half rx_error rx_vc tx_ready rdy_out_ready rdy_in_valid rdy_in_vc}
set stream_outputs {rx_ready tx_valid tx_data tx_last tx_half tx_vc rdy_out_valid rdy_out_vc rdy_in_ready}
foreach {prefix share} [list mac [expr {$mode eq "func" ? 0.40 : 0.40}] fab [expr {$mode eq "func" ? 0.50 : 0.40}]] {
  set inputs [get_ports [lmap name $stream_inputs {string cat ${prefix}_ $name {[*]}}]]
  set outputs [get_ports [lmap name $stream_outputs {string cat ${prefix}_ $name {[*]}}]]
  set_input_delay {*}$core_outside -max [expr {$share * $core_period}] $inputs
  set_input_delay {*}$core_outside -min 0.0 $inputs
  set_output_delay {*}$core_outside -max [expr {$share * $core_period}] $outputs
  set_output_delay {*}$core_outside -min 0.0 $outputs
}

# REGISTER PORT
# The host's side of the four-phase handshake takes 2.0 ns of clk_reg in
# either direction.
set reg_share [expr {$mode eq "func" ? 2000.0 : 0.40 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay {*}$reg_outside -max $reg_share $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_share $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# SCAN
# Chains 0 to 39 shift in the slices, 40 to 43 in the scheduler and the rest
# at the top, where the last one is on clk_reg. Scan data has 40% of its
# clock outside the core.
set scan_share 0.40
set reg_bit [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $reg_bit} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set reg_scan_in [get_ports "scan_in\[$reg_bit\]"]
set reg_scan_out [get_ports "scan_out\[$reg_bit\]"]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max [expr {$scan_share * $reg_period}] $reg_scan_in
set_input_delay {*}$reg_outside -min 0.0 $reg_scan_in
set_output_delay {*}$reg_outside -max [expr {$scan_share * $reg_period}] $reg_scan_out
set_output_delay {*}$reg_outside -min 0.0 $reg_scan_out

# In func mode scan_en is held at 0 by the case analysis above, so every
# scan flop takes its D input and nothing from scan_in is ever captured,
# and scan_out carries chain data that nothing captures. These paths are
# timed in shift mode instead. A chain to an east slice crosses the whole
# die and cannot meet the func period.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# RESETS
# rst_core_n and rst_reg_n are asynchronous and reach only the asynchronous
# clears of their reset synchronizers, so they have no clock to be timed
# against. Their wire to the synchronizer is bounded by one period of the
# synchronizer's clock, and the hold check is meaningless there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# CLOCK CROSSINGS
# clk_reg and clk_core are asynchronous, and only the register bridge and the
# reset controller cross between them. Each crossing is bounded by one
# clk_core period (40% of it in shift mode) and has no hold check. Any other
# path between the clocks stays timed as synchronous and fails, so a new
# crossing cannot pass unseen.
set crossing_bound [expr {$mode eq "func" ? $core_period : 0.40 * $core_period}]

# The first stages of the two-flop synchronizers: the bridge's request and
# acknowledge, and each domain's reset seen in the other domain.
set core_sync_inputs [get_pins {u_reg_bridge.u_req_sync.stage1*/D u_reset_ctrl.u_reg_to_core.stage1*/D}]
set reg_sync_inputs [get_pins {u_reg_bridge.u_ack_sync.stage1*/D u_reset_ctrl.u_core_to_reg.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to $core_sync_inputs
set_false_path -hold -from [get_clocks clk_reg] -to $core_sync_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $reg_sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $reg_sync_inputs

# Held buses. The hold registers load on the clk_reg edge that raises the
# request, and the core half samples them only after the request has
# passed its synchronizer, at least two clk_core cycles later. The answer
# registers load with the acknowledge and are sampled two clk_reg cycles
# after it, and neither changes until the handshake has returned to idle.
# One clk_core period is therefore a safe bound, and hold cannot be violated.
set reg_held [get_cells {u_reg_bridge.hold_*}]
set core_held [get_cells {u_reg_bridge.answer_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reg_held -to [get_clocks clk_core]
set_false_path -hold -from $reg_held -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks clk_reg]
set_false_path -hold -from $core_held -to [get_clocks clk_reg]
