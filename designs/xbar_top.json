{
  "top": "xbar_top",
  "files": [
    "rtl/xbar_top.v",
    "rtl/xbar_xbar_half.v",
    "rtl/xbar_reg_bridge.v",
    "rtl/xbar_reset_ctrl.v",
    "rtl/xbar_reset_sync.v",
    "rtl/xbar_top_regs.v",
    "rtl/xbar_sync2.v",
    "rtl/xbar_sched.v",
    "rtl/xbar_sched_credit.v",
    "rtl/xbar_sched_match.v",
    "rtl/xbar_sched_port.v",
    "rtl/xbar_sched_regs.v",
    "rtl/xbar_sched_request.v",
    "rtl/xbar_sched_rr16.v",
    "rtl/xbar_sched_xsel.v",
    "rtl/xbar_slice.v",
    "rtl/xbar_port_ctrl.v",
    "rtl/xbar_port_in.v",
    "rtl/xbar_crc32.v",
    "rtl/xbar_rx_fifo.v",
    "rtl/xbar_egress.v",
    "rtl/xbar_route_table.v",
    "rtl/xbar_slice_regs.v",
    "rtl/xbar_clock_gate.v",
    "rtl/xbar_sram_256x128.v",
    "rtl/xbar_sram_256x32.v",
    "rtl/xbar_sram_128x64_2p.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9345,
      "target_ns": 0.9345
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_top_tb",
    "files": [
      "tb/xbar_top_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credit_loop",
      "+test=frames",
      "+test=errors",
      "+test=credits",
      "+test=ports",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_bridge",
      "+test=disable_idle",
      "+test=buffer",
      "+test=link_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/xbar_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "xbar_slice",
    "xbar_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_top/config.mk",
    "sdc": [
      "constraints/xbar_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
