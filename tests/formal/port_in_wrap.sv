// One port of a slice with the slice's slot counter and route table, for proofs.
module port_in_wrap #(
  parameter integer PORT = 1
) (
  input  wire        clk,
  input  wire        rx_valid,
  input  wire [63:0] rx_data,
  input  wire        rx_last,
  input  wire        rx_half,
  input  wire        rx_error,
  input  wire [1:0]  rx_vc,
  input  wire        rx_enable,
  input  wire [15:0] out_en,
  input  wire [31:0] rx_credit,
  input  wire [3:0]  other_lk_req,
  input  wire        rt_start,
  input  wire        gnt_valid,
  input  wire [3:0]  gnt_out,
  input  wire [1:0]  gnt_vc,
  input  wire        gnt_discard
);

  // RESET
  // The port and the route table leave reset together in the first cycle.
  reg       started = 1'b0;
  reg [8:0] settle = 9'd0;
  reg [2:0] slot_phase = 3'd0;
  reg [7:0] slot_onehot = 8'd1;

  always @(posedge clk) begin
    started     <= 1'b1;
    if (settle != 9'd300)
      settle <= settle + 9'd1;
    slot_phase  <= slot_phase + 3'd1;
    slot_onehot <= {slot_onehot[6:0], slot_onehot[7]};
  end

  wire rst_n = started;

  // Inputs are held quiet until both have initialized, and the proof starts
  // from the state reached then.
  wire live = (settle == 9'd300);
  wire rx_valid_live  = live & rx_valid;
  wire rx_enable_live = live & rx_enable;
  wire rt_start_live  = live & rt_start;
  wire gnt_valid_live = live & gnt_valid;
  wire [3:0] other_lk_req_live = {4{live}} & other_lk_req;

  // ROUTE TABLE
  wire        lk_req_own;
  wire [7:0]  lk_domain_own;
  wire [3:0]  lk_ack;
  wire [31:0] lk_entry;
  reg  [3:0]  lk_req;

  always @* begin
    lk_req = other_lk_req_live;
    lk_req[PORT] = lk_req_own;
  end

  xbar_route_table u_route (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .slot_phase (slot_phase),
    .lk_req     (lk_req),
    .lk_domain  ({4{lk_domain_own}}),
    .lk_ack     (lk_ack),
    .lk_entry   (lk_entry),
    .rt_start   (rt_start_live),
    .rt_write   (1'b0),
    .rt_addr    (8'd0),
    .rt_wdata   (32'd0),
    .rt_done    (),
    .rt_rdata   (),
    .clear_busy ()
  );

  // PORT
  xbar_port_in u_port_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_phase        (slot_phase),
    .slot_onehot       (slot_onehot),
    .test_mode         (1'b0),
    .rx_valid          (rx_valid_live),
    .rx_ready          (),
    .rx_data           (rx_data),
    .rx_last           (rx_last),
    .rx_half           (rx_half),
    .rx_error          (rx_error),
    .rx_vc             (rx_vc),
    .rx_enable         (rx_enable_live),
    .out_en            (out_en),
    .rx_credit         (rx_credit),
    .lk_req            (lk_req_own),
    .lk_domain         (lk_domain_own),
    .lk_ack            (lk_ack[PORT]),
    .lk_entry          (lk_entry),
    .gnt_valid         (gnt_valid_live),
    .gnt_out           (gnt_out),
    .gnt_vc            (gnt_vc),
    .gnt_discard       (gnt_discard),
    .gnt_empty         (),
    .req_wait          (),
    .req_two           (),
    .req_one           (),
    .req_last          (),
    .xo_cell           (),
    .rdy_deq           (),
    .rdy_deq_vc        (),
    .rdy_drop          (),
    .rdy_drop_vc       (),
    .cnt_rx_frame      (),
    .cnt_drop_crc      (),
    .cnt_drop_route    (),
    .cnt_drop_long     (),
    .cnt_drop_nobuf    (),
    .cnt_drop_credit   (),
    .cnt_drop_disabled (),
    .cnt_discarded     (),
    .cnt_empty         (),
    .rx_idle           (),
    .buf_empty         (),
    .init_busy         ()
  );

  // OTHER PORTS
  // Another port asks at word 4 of its frames, so its lookups are at least
  // five cycles apart. Route accesses of the register bus are left free.
  reg [2:0] since_req [0:3];
  integer q;

  always @(posedge clk) begin
    for (q = 0; q < 4; q = q + 1)
      if (!started || lk_req[q])
        since_req[q] <= 3'd0;
      else if (since_req[q] != 3'd7)
        since_req[q] <= since_req[q] + 3'd1;
  end

  always @* begin
`ifdef QUIET_OUTPUTS
    // A search for a trace may hold every output stalled, with no grants, no
    // register accesses and fixed credits and enables, as a testbench can.
    assume (!gnt_valid && rx_data == 64'd0 && !rt_start && rx_enable && out_en == 16'hFFFF && rx_credit == 32'h3030_3030);
`endif
    for (q = 0; q < 4; q = q + 1)
      if (started && q != PORT && other_lk_req_live[q])
        assume (since_req[q] >= 3'd4);
  end

endmodule
