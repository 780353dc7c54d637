// Packet-mode iSLIP scheduler of the 16x16 crossbar.
module xbar_sched (
  clk_core,
  rst_n,
  req_wait,
  req_two,
  req_one,
  req_last,
  gnt_valid,
  gnt_out,
  gnt_vc,
  gnt_discard,
  gnt_empty,
  crd_cell_free,
  crd_cell_vc,
  crd_read_start,
  crd_start_vc,
  crd_frame_free,
  crd_frame_vc,
  crd_port_en,
  crd_port_rst,
  crd_port_idle,
  crd_out_en,
  xsel_valid,
  xsel_in,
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

  input  wire                  clk_core;
  input  wire                  rst_n;
  input  wire [256*NUM_VC-1:0] req_wait;
  input  wire [256*NUM_VC-1:0] req_two;
  input  wire [256*NUM_VC-1:0] req_one;
  input  wire [15:0]           req_last;
  output wire [15:0]           gnt_valid;
  output wire [63:0]           gnt_out;
  output wire [31:0]           gnt_vc;
  output wire [15:0]           gnt_discard;
  input  wire [15:0]           gnt_empty;
  input  wire [15:0]           crd_cell_free;
  input  wire [31:0]           crd_cell_vc;
  input  wire [15:0]           crd_read_start;
  input  wire [31:0]           crd_start_vc;
  input  wire [15:0]           crd_frame_free;
  input  wire [31:0]           crd_frame_vc;
  input  wire [15:0]           crd_port_en;
  input  wire [15:0]           crd_port_rst;
  output wire [15:0]           crd_port_idle;
  output wire [15:0]           crd_out_en;
  output wire [15:0]           xsel_valid;
  output wire [63:0]           xsel_in;
  input  wire                  rb_req;
  input  wire                  rb_write;
  input  wire [11:0]           rb_addr;
  input  wire [31:0]           rb_wdata;
  output wire                  rb_ack;
  output wire [31:0]           rb_rdata;
  output wire                  rb_error;
  input  wire                  scan_en;
  input  wire                  test_mode;
  input  wire [3:0]            scan_in;
  output wire [3:0]            scan_out;

  // RESET ENTRY
  // rst_n is registered where it enters, so that its fanout starts at a
  // register. Every partition does the same, so the slots stay aligned.
  reg rst_entry_n;

  always @(posedge clk_core) begin
    rst_entry_n <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  // SLOT PHASE
  // Phase 0 is the first cycle with rst_entry_n high, the cycle in which the grant
  // registers hold a new grant.
  reg [2:0] phase;

  always @(posedge clk_core) begin
    if (!rst_entry_n)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  // INPUT REGISTERS
  reg [15:0] empty_in;
  reg [15:0] cell_free_in;
  reg [31:0] cell_vc_in;
  reg [15:0] read_start_in;
  reg [31:0] start_vc_in;
  reg [15:0] frame_free_in;
  reg [31:0] frame_vc_in;
  reg [15:0] port_en;
  reg [15:0] port_rst;

  always @(posedge clk_core) begin
    if (!rst_entry_n) begin
      empty_in <= 16'd0;
      cell_free_in <= 16'd0;
      cell_vc_in <= 32'd0;
      read_start_in <= 16'd0;
      start_vc_in <= 32'd0;
      frame_free_in <= 16'd0;
      frame_vc_in <= 32'd0;
      port_en <= 16'd0;
      port_rst <= 16'd0;
    end else begin
      empty_in <= gnt_empty;
      cell_free_in <= crd_cell_free;
      cell_vc_in <= crd_cell_vc;
      read_start_in <= crd_read_start;
      start_vc_in <= crd_start_vc;
      frame_free_in <= crd_frame_free;
      frame_vc_in <= crd_frame_vc;
      port_en <= crd_port_en;
      port_rst <= crd_port_rst;
    end
  end

  assign crd_out_en = port_en;

  wire [15:0] input_ok = ~port_rst;
  wire [15:0] out_disabled = ~port_en | port_rst;

  // UNITS
  wire [255:0]          request;
  wire [511:0]          vc_pick;
  wire [15:0]           head_one;
  wire [15:0]           head_last;
  wire [63:0]           match_out;
  wire [31:0]           match_vc;
  wire [15:0]           start_next;
  wire [16*NUM_VC-1:0]  eligible;
  wire [16*NUM_VC-1:0]  credit_ok;
  wire [128*NUM_VC-1:0] outstanding;
  wire [128*NUM_VC-1:0] limit;
  wire [15:0]           credit_error;
  wire [15:0]           withheld;
  wire                  accept_strobe;
  wire [255:0]          accept_matrix;
  wire [15:0]           issue_now;
  wire [31:0]           issue_now_vc;
  wire [15:0]           issue_now_first;
  wire [15:0]           issue_valid;
  wire [15:0]           issue_any;
  wire [31:0]           issue_vc;
  wire [15:0]           issue_first;
  wire [63:0]           issue_input;
  wire [15:0]           returned;
  wire [15:0]           held_in;
  wire [15:0]           held_out;

  xbar_sched_request u_request (
    .clk           (clk_core),
    .rst_n         (rst_entry_n),
    .phase         (phase),
    .req_wait      (req_wait),
    .req_two       (req_two),
    .req_one       (req_one),
    .req_last      (req_last),
    .match_out     (match_out),
    .match_vc      (match_vc),
    .start_next    (start_next),
    .eligible      (eligible),
    .input_ok      (input_ok),
    .accept_strobe (accept_strobe),
    .accept_matrix (accept_matrix),
    .vc_pick       (vc_pick),
    .head_one      (head_one),
    .head_last     (head_last),
    .request       (request)
  );

  xbar_sched_match u_match (
    .clk             (clk_core),
    .rst_n           (rst_entry_n),
    .phase           (phase),
    .request         (request),
    .vc_pick         (vc_pick),
    .head_one        (head_one),
    .head_last       (head_last),
    .out_disabled    (out_disabled),
    .port_rst        (port_rst),
    .credit_ok       (credit_ok),
    .gnt_empty       (empty_in),
    .gnt_valid       (gnt_valid),
    .gnt_out         (gnt_out),
    .gnt_vc          (gnt_vc),
    .gnt_discard     (gnt_discard),
    .match_out       (match_out),
    .match_vc        (match_vc),
    .start_next      (start_next),
    .accept_strobe   (accept_strobe),
    .accept_matrix   (accept_matrix),
    .issue_now       (issue_now),
    .issue_now_vc    (issue_now_vc),
    .issue_now_first (issue_now_first),
    .issue_valid     (issue_valid),
    .issue_any       (issue_any),
    .issue_vc        (issue_vc),
    .issue_first     (issue_first),
    .issue_input     (issue_input),
    .returned        (returned),
    .withheld        (withheld),
    .held_in         (held_in),
    .held_out        (held_out)
  );

  xbar_sched_credit u_credit (
    .clk             (clk_core),
    .rst_n           (rst_entry_n),
    .phase           (phase),
    .issue_now       (issue_now),
    .issue_now_vc    (issue_now_vc),
    .issue_now_first (issue_now_first),
    .issue_valid     (issue_valid),
    .issue_vc        (issue_vc),
    .issue_first     (issue_first),
    .returned        (returned),
    .cell_free       (cell_free_in),
    .cell_vc         (cell_vc_in),
    .read_start      (read_start_in),
    .start_vc        (start_vc_in),
    .frame_free      (frame_free_in),
    .frame_vc        (frame_vc_in),
    .port_rst        (port_rst),
    .out_disabled    (out_disabled),
    .limit           (limit),
    .eligible        (eligible),
    .credit_ok       (credit_ok),
    .outstanding     (outstanding),
    .credit_error    (credit_error)
  );

  xbar_sched_xsel u_xsel (
    .clk         (clk_core),
    .rst_n       (rst_entry_n),
    .phase       (phase),
    .issue_valid (issue_valid),
    .issue_input (issue_input),
    .xsel_valid  (xsel_valid),
    .xsel_in     (xsel_in)
  );

  xbar_sched_port u_port (
    .clk             (clk_core),
    .rst_n           (rst_entry_n),
    .gnt_valid       (gnt_valid),
    .issue_any       (issue_any),
    .capture         (phase == 3'd0),
    .held_in         (held_in),
    .held_out        (held_out),
    .request_capture (phase == 3'd7),
    .port_rst_in     (crd_port_rst),
    .port_rst        (port_rst),
    .port_idle       (crd_port_idle)
  );

  xbar_sched_regs u_regs (
    .clk          (clk_core),
    .rst_n        (rst_entry_n),
    .rb_req       (rb_req),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata),
    .rb_error     (rb_error),
    .outstanding  (outstanding),
    .credit_error (credit_error),
    .withheld     (withheld),
    .limit        (limit)
  );

endmodule
