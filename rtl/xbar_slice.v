// Port slice: four ports with their egress, route table and registers.
module xbar_slice (
  clk_core,
  rst_n,
  rx_valid,
  rx_ready,
  rx_data,
  rx_last,
  rx_half,
  rx_error,
  rx_vc,
  tx_valid,
  tx_ready,
  tx_data,
  tx_last,
  tx_half,
  tx_vc,
  rdy_out_valid,
  rdy_out_vc,
  rdy_out_ready,
  rdy_in_valid,
  rdy_in_vc,
  rdy_in_ready,
  xo_cell,
  xi_cell,
  sch_req_wait,
  sch_req_two,
  sch_req_one,
  sch_req_last,
  sch_gnt_valid,
  sch_gnt_out,
  sch_gnt_vc,
  sch_gnt_discard,
  sch_gnt_empty,
  sch_cell_free,
  sch_cell_vc,
  sch_read_start,
  sch_start_vc,
  sch_frame_free,
  sch_frame_vc,
  sch_port_en,
  sch_port_rst,
  sch_port_idle,
  sch_out_en,
  rb_req,
  rb_write,
  rb_addr,
  rb_wdata,
  rb_ack,
  rb_rdata,
  rb_error,
  scan_en,
  test_mode,
  scan_in,
  scan_out
);

  `include "xbar_params.vh"

  localparam integer QUEUES = 16 * NUM_VC;

  input  wire                clk_core;
  input  wire                rst_n;
  input  wire [3:0]          rx_valid;
  output wire [3:0]          rx_ready;
  input  wire [255:0]        rx_data;
  input  wire [3:0]          rx_last;
  input  wire [3:0]          rx_half;
  input  wire [3:0]          rx_error;
  input  wire [7:0]          rx_vc;
  output wire [3:0]          tx_valid;
  input  wire [3:0]          tx_ready;
  output wire [255:0]        tx_data;
  output wire [3:0]          tx_last;
  output wire [3:0]          tx_half;
  output wire [7:0]          tx_vc;
  output wire [3:0]          rdy_out_valid;
  output wire [7:0]          rdy_out_vc;
  input  wire [3:0]          rdy_out_ready;
  input  wire [3:0]          rdy_in_valid;
  input  wire [7:0]          rdy_in_vc;
  output wire [3:0]          rdy_in_ready;
  output wire [287:0]        xo_cell;
  input  wire [287:0]        xi_cell;
  output wire [4*QUEUES-1:0] sch_req_wait;
  output wire [4*QUEUES-1:0] sch_req_two;
  output wire [4*QUEUES-1:0] sch_req_one;
  output wire [3:0]          sch_req_last;
  input  wire [3:0]          sch_gnt_valid;
  input  wire [15:0]         sch_gnt_out;
  input  wire [7:0]          sch_gnt_vc;
  input  wire [3:0]          sch_gnt_discard;
  output wire [3:0]          sch_gnt_empty;
  output wire [3:0]          sch_cell_free;
  output wire [7:0]          sch_cell_vc;
  output wire [3:0]          sch_read_start;
  output wire [7:0]          sch_start_vc;
  output wire [3:0]          sch_frame_free;
  output wire [7:0]          sch_frame_vc;
  output wire [3:0]          sch_port_en;
  output wire [3:0]          sch_port_rst;
  input  wire [3:0]          sch_port_idle;
  input  wire [15:0]         sch_out_en;
  input  wire                rb_req;
  input  wire                rb_write;
  input  wire [11:0]         rb_addr;
  input  wire [31:0]         rb_wdata;
  output wire                rb_ack;
  output wire [31:0]         rb_rdata;
  output wire                rb_error;
  input  wire                scan_en;      // used once the chains are stitched
  input  wire                test_mode;
  input  wire [9:0]          scan_in;
  output wire [9:0]          scan_out;

  // RESET ENTRY
  // rst_n is registered where it enters, so that its fanout starts at a
  // register. Every partition does the same, so the slots stay aligned.
  reg rst_entry_n;

  always @(posedge clk_core) begin
    rst_entry_n <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out = 10'd0;

  // SLOT COUNTER
  reg [2:0] slot_phase;
  reg [7:0] slot_onehot;                 // the same phase, one bit a cycle

  always @(posedge clk_core) begin
    if (!rst_entry_n) begin
      slot_phase <= 3'd0;
      slot_onehot <= 8'd1;
    end else begin
      slot_phase <= slot_phase + 3'd1;
      slot_onehot <= {slot_onehot[6:0], slot_onehot[7]};
    end
  end

  // SHARED STATE
  reg [15:0] out_enable;

  always @(posedge clk_core) begin
    if (!rst_entry_n)
      out_enable <= 16'd0;
    else
      out_enable <= sch_out_en;
  end

  wire [3:0]   init_busy;
  wire         clear_busy;
  reg          core_init;

  always @(posedge clk_core) begin
    if (!rst_entry_n)
      core_init <= 1'b1;
    else if (!clear_busy && init_busy == 4'd0)
      core_init <= 1'b0;
  end

  wire [3:0]   lk_req;
  wire [31:0]  lk_domain;
  wire [3:0]   lk_ack;
  wire [31:0]  lk_entry;
  wire [3:0]   ctrl_write;
  wire [1:0]   ctrl_wdata;
  wire [3:0]   port_enable;
  wire [3:0]   port_link_reset;
  wire [3:0]   port_idle;
  wire [3:0]   port_gates_closed;
  wire [3:0]   port_initializing;
  wire [3:0]   counter_clear;
  wire [39:0]  count_event;
  wire [127:0] rx_credit;

  assign sch_port_en = port_enable;
  assign sch_port_rst = port_link_reset;

  // PORTS
  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_port
      wire rx_gclk;
      wire tx_gclk;
      wire unit_rst_n;
      wire rx_enable;
      wire rx_idle;
      wire buf_empty;
      wire egress_empty;
      wire egress_in_idle;
      wire rdy_deq;
      wire [1:0] rdy_deq_vc;
      wire rdy_drop;
      wire [1:0] rdy_drop_vc;
      wire tx_stop;
      wire [9:0] events;

      xbar_port_ctrl u_ctrl (
        .clk             (clk_core),
        .rst_n           (rst_entry_n),
        .test_mode       (test_mode),
        .core_init       (core_init),
        .ctrl_write      (ctrl_write[p]),
        .ctrl_wdata      (ctrl_wdata),
        .rx_idle         (rx_idle),
        .buf_empty       (buf_empty),
        .init_busy       (init_busy[p]),
        .egress_empty    (egress_empty),
        .egress_in_idle  (egress_in_idle),
        .sch_port_idle   (sch_port_idle[p]),
        .rdy_deq         (rdy_deq),
        .rdy_deq_vc      (rdy_deq_vc),
        .rdy_drop        (rdy_drop),
        .rdy_drop_vc     (rdy_drop_vc),
        .rx_gclk         (rx_gclk),
        .tx_gclk         (tx_gclk),
        .unit_rst_n      (unit_rst_n),
        .rx_enable       (rx_enable),
        .port_enable     (port_enable[p]),
        .link_reset      (port_link_reset[p]),
        .link_reset_next (tx_stop),
        .idle            (port_idle[p]),
        .gates_closed    (port_gates_closed[p]),
        .initializing    (port_initializing[p]),
        .counter_clear   (counter_clear[p]),
        .rdy_out_valid   (rdy_out_valid[p]),
        .rdy_out_vc      (rdy_out_vc[2*p +: 2]),
        .rdy_out_ready   (rdy_out_ready[p]),
        .rdy_in_valid    (rdy_in_valid[p]),
        .rdy_in_vc       (rdy_in_vc[2*p +: 2]),
        .rdy_in_ready    (rdy_in_ready[p]),
        .frame_free      (sch_frame_free[p]),
        .frame_vc        (sch_frame_vc[2*p +: 2])
      );

      xbar_port_in u_port_in (
        .clk               (rx_gclk),
        .rst_n             (unit_rst_n),
        .slot_phase        (slot_phase),
        .slot_onehot       (slot_onehot),
        .test_mode         (test_mode),
        .rx_valid          (rx_valid[p]),
        .rx_ready          (rx_ready[p]),
        .rx_data           (rx_data[64*p +: 64]),
        .rx_last           (rx_last[p]),
        .rx_half           (rx_half[p]),
        .rx_error          (rx_error[p]),
        .rx_vc             (rx_vc[2*p +: 2]),
        .rx_enable         (rx_enable),
        .out_en            (out_enable),
        .rx_credit         (rx_credit[32*p +: 32]),
        .lk_req            (lk_req[p]),
        .lk_domain         (lk_domain[8*p +: 8]),
        .lk_ack            (lk_ack[p]),
        .lk_entry          (lk_entry),
        .gnt_valid         (sch_gnt_valid[p]),
        .gnt_out           (sch_gnt_out[4*p +: 4]),
        .gnt_vc            (sch_gnt_vc[2*p +: 2]),
        .gnt_discard       (sch_gnt_discard[p]),
        .gnt_empty         (sch_gnt_empty[p]),
        .req_wait          (sch_req_wait[QUEUES*p +: QUEUES]),
        .req_two           (sch_req_two[QUEUES*p +: QUEUES]),
        .req_one           (sch_req_one[QUEUES*p +: QUEUES]),
        .req_last          (sch_req_last[p]),
        .xo_cell           (xo_cell[72*p +: 72]),
        .rdy_deq           (rdy_deq),
        .rdy_deq_vc        (rdy_deq_vc),
        .rdy_drop          (rdy_drop),
        .rdy_drop_vc       (rdy_drop_vc),
        .cnt_rx_frame      (events[0]),
        .cnt_drop_crc      (events[1]),
        .cnt_drop_route    (events[2]),
        .cnt_drop_long     (events[3]),
        .cnt_drop_nobuf    (events[4]),
        .cnt_drop_credit   (events[5]),
        .cnt_drop_disabled (events[6]),
        .cnt_discarded     (events[7]),
        .cnt_empty         (events[9]),
        .rx_idle           (rx_idle),
        .buf_empty         (buf_empty),
        .init_busy         (init_busy[p])
      );

      xbar_egress u_egress (
        .clk           (tx_gclk),
        .rst_n         (unit_rst_n),
        .test_mode     (test_mode),
        .xi_cell       (xi_cell[72*p +: 72]),
        .tx_valid      (tx_valid[p]),
        .tx_ready      (tx_ready[p]),
        .tx_stop       (tx_stop),
        .tx_data       (tx_data[64*p +: 64]),
        .tx_last       (tx_last[p]),
        .tx_half       (tx_half[p]),
        .tx_vc         (tx_vc[2*p +: 2]),
        .cell_free     (sch_cell_free[p]),
        .cell_free_vc  (sch_cell_vc[2*p +: 2]),
        .read_start    (sch_read_start[p]),
        .read_start_vc (sch_start_vc[2*p +: 2]),
        .cnt_tx_frame  (events[8]),
        .empty         (egress_empty),
        .in_idle       (egress_in_idle)
      );

      assign count_event[10*p +: 10] = events;
    end
  endgenerate

  // ROUTE TABLE
  wire        rt_start;
  wire        rt_write;
  wire [7:0]  rt_addr;
  wire [31:0] rt_wdata;
  wire        rt_done;
  wire [31:0] rt_rdata;

  xbar_route_table u_route (
    .clk        (clk_core),
    .rst_n      (rst_entry_n),
    .test_mode  (test_mode),
    .slot_phase (slot_phase),
    .lk_req     (lk_req),
    .lk_domain  (lk_domain),
    .lk_ack     (lk_ack),
    .lk_entry   (lk_entry),
    .rt_start   (rt_start),
    .rt_write   (rt_write),
    .rt_addr    (rt_addr),
    .rt_wdata   (rt_wdata),
    .rt_done    (rt_done),
    .rt_rdata   (rt_rdata),
    .clear_busy (clear_busy)
  );

  // REGISTERS
  xbar_slice_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_entry_n),
    .init_done         (~core_init),
    .rb_req            (rb_req),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata),
    .rb_error          (rb_error),
    .rt_start          (rt_start),
    .rt_write          (rt_write),
    .rt_addr           (rt_addr),
    .rt_wdata          (rt_wdata),
    .rt_done           (rt_done),
    .rt_rdata          (rt_rdata),
    .ctrl_write        (ctrl_write),
    .ctrl_wdata        (ctrl_wdata),
    .port_enable       (port_enable),
    .port_link_reset   (port_link_reset),
    .port_idle         (port_idle),
    .port_gates_closed (port_gates_closed),
    .port_initializing (port_initializing),
    .counter_clear     (counter_clear),
    .count_event       (count_event),
    .rx_credit         (rx_credit)
  );

endmodule
