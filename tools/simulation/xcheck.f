-Irtl
rtl/xbar_top.v
rtl/xbar_reset_ctrl.v
rtl/xbar_reset_sync.v
rtl/xbar_reg_bridge.v
rtl/xbar_top_regs.v
rtl/xbar_xbar_half.v
rtl/xbar_sync2.v
rtl/xbar_clock_gate.v
rtl/xbar_sram_256x128.v
rtl/xbar_sram_256x32.v
rtl/xbar_sram_128x64_2p.v
rtl/xbar_slice.v
rtl/xbar_slice_regs.v
rtl/xbar_route_table.v
rtl/xbar_port_ctrl.v
rtl/xbar_port_in.v
rtl/xbar_rx_fifo.v
rtl/xbar_crc32.v
rtl/xbar_egress.v
rtl/xbar_sched.v
rtl/xbar_sched_credit.v
rtl/xbar_sched_match.v
rtl/xbar_sched_port.v
rtl/xbar_sched_regs.v
rtl/xbar_sched_request.v
rtl/xbar_sched_rr16.v
rtl/xbar_sched_xsel.v
tests/xcheck/sram_models.v
tb/models/asap7_icg.v
-Imodel
model/xbar_model.sv
tests/xcheck/xcheck_tb.sv
