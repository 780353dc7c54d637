// Port-exact stand-in for xbar_slice, driven by the unit bench through hierarchical names.
module xbar_slice (
  clk_core, rst_n,
  rx_valid, rx_ready, rx_data, rx_last, rx_half, rx_error, rx_vc,
  tx_valid, tx_ready, tx_data, tx_last, tx_half, tx_vc,
  rdy_out_valid, rdy_out_vc, rdy_out_ready,
  rdy_in_valid, rdy_in_vc, rdy_in_ready,
  xo_cell, xi_cell,
  sch_req_wait, sch_req_two, sch_req_one, sch_req_last,
  sch_gnt_valid, sch_gnt_out, sch_gnt_vc, sch_gnt_discard, sch_gnt_empty,
  sch_cell_free, sch_cell_vc, sch_read_start, sch_start_vc,
  sch_frame_free, sch_frame_vc, sch_port_en, sch_port_rst, sch_port_idle, sch_out_en,
  rb_req, rb_write, rb_addr, rb_wdata, rb_ack, rb_rdata, rb_error,
  scan_en, test_mode, scan_in, scan_out
);

`include "xbar_params.vh"

  input  wire                 clk_core;
  input  wire                 rst_n;
  input  wire [3:0]           rx_valid;
  output wire [3:0]           rx_ready;
  input  wire [255:0]         rx_data;
  input  wire [3:0]           rx_last;
  input  wire [3:0]           rx_half;
  input  wire [3:0]           rx_error;
  input  wire [7:0]           rx_vc;
  output reg  [3:0]           tx_valid;
  input  wire [3:0]           tx_ready;
  output reg  [255:0]         tx_data;
  output reg  [3:0]           tx_last;
  output reg  [3:0]           tx_half;
  output reg  [7:0]           tx_vc;
  output wire [3:0]           rdy_out_valid;
  output wire [7:0]           rdy_out_vc;
  input  wire [3:0]           rdy_out_ready;
  input  wire [3:0]           rdy_in_valid;
  input  wire [7:0]           rdy_in_vc;
  output wire [3:0]           rdy_in_ready;
  output reg  [287:0]         xo_cell;
  input  wire [287:0]         xi_cell;
  output wire [64*NUM_VC-1:0] sch_req_wait;
  output wire [64*NUM_VC-1:0] sch_req_two;
  output wire [64*NUM_VC-1:0] sch_req_one;
  output wire [3:0]           sch_req_last;
  input  wire [3:0]           sch_gnt_valid;
  input  wire [15:0]          sch_gnt_out;
  input  wire [7:0]           sch_gnt_vc;
  input  wire [3:0]           sch_gnt_discard;
  output wire [3:0]           sch_gnt_empty;
  output wire [3:0]           sch_cell_free;
  output wire [7:0]           sch_cell_vc;
  output wire [3:0]           sch_read_start;
  output wire [7:0]           sch_start_vc;
  output wire [3:0]           sch_frame_free;
  output wire [7:0]           sch_frame_vc;
  output wire [3:0]           sch_port_en;
  output wire [3:0]           sch_port_rst;
  input  wire [3:0]           sch_port_idle;
  input  wire [15:0]          sch_out_en;
  input  wire                 rb_req;
  input  wire                 rb_write;
  input  wire [11:0]          rb_addr;
  input  wire [31:0]          rb_wdata;
  output reg                  rb_ack;
  output reg  [31:0]          rb_rdata;
  output reg                  rb_error;
  input  wire                 scan_en;
  input  wire                 test_mode;
  input  wire [9:0]           scan_in;
  output wire [9:0]           scan_out;

  // BENCH CONTROLS
  reg [287:0] drive_xo_cell = 288'b0;
  reg [7:0]   answer_delay = 8'd3;
  reg [31:0]  request_count = 32'd0;
  reg [31:0]  violation_count = 32'd0;  // request during init or while busy
  reg         seen_reset = 1'b0;        // nothing is judged before the first reset

  assign rx_ready       = 4'b0;
  assign rdy_out_valid  = 4'b0;
  assign rdy_out_vc     = 8'b0;
  assign rdy_in_ready   = 4'b0;
  assign sch_req_wait   = {64*NUM_VC{1'b0}};
  assign sch_req_two    = {64*NUM_VC{1'b0}};
  assign sch_req_one    = {64*NUM_VC{1'b0}};
  assign sch_req_last   = 4'b0;
  assign sch_gnt_empty  = 4'b0;
  assign sch_cell_free  = 4'b0;
  assign sch_cell_vc    = 8'b0;
  assign sch_read_start = 4'b0;
  assign sch_start_vc   = 8'b0;
  assign sch_frame_free = 4'b0;
  assign sch_frame_vc   = 8'b0;
  assign sch_port_en    = 4'b0;
  assign sch_port_rst   = 4'b0;
  assign scan_out       = 10'b0;

  integer p;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      xo_cell  <= 288'b0;
      tx_valid <= 4'b0;
      tx_data  <= 256'b0;
      tx_last  <= 4'b0;
      tx_half  <= 4'b0;
      tx_vc    <= 8'b0;
    end else begin
      xo_cell <= drive_xo_cell;
      for (p = 0; p < 4; p = p + 1) begin
        tx_valid[p]          <= xi_cell[72*p+64];
        tx_data[64*p +: 64]  <= xi_cell[72*p +: 64];
        tx_last[p]           <= xi_cell[72*p+66];
        tx_half[p]           <= xi_cell[72*p+67];
        tx_vc[2*p +: 2]      <= xi_cell[72*p+69 +: 2];
      end
    end
  end

  // REGISTER BUS: silent for 256 cycles after rst_n, as the real slice
  reg [8:0]  init_count;
  reg [7:0]  wait_count;
  reg        busy;
  reg        pending_write;
  reg [11:0] pending_addr;
  reg [31:0] pending_wdata;
  reg [31:0] regfile [0:15];
  integer    r;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      seen_reset <= 1'b1;
      busy       <= 1'b0;
      rb_ack     <= 1'b0;
      rb_rdata   <= 32'b0;
      rb_error   <= 1'b0;
      wait_count <= 8'd0;
      for (r = 0; r < 16; r = r + 1)
        regfile[r] <= 32'b0;
    end else begin
      if (!init_count[8])
        init_count <= init_count + 9'd1;
      rb_ack <= 1'b0;
      if (rb_req) begin
        request_count <= request_count + 32'd1;
        if (seen_reset && (!init_count[8] || busy))
          violation_count <= violation_count + 32'd1;
        if (seen_reset && (!init_count[8] || busy))
          $display("stand-in %m: request at %0t, init %0d busy %b", $time, init_count, busy);
        busy          <= 1'b1;
        wait_count    <= answer_delay;
        pending_write <= rb_write;
        pending_addr  <= rb_addr;
        pending_wdata <= rb_wdata;
      end else if (busy) begin
        if (wait_count <= 8'd1) begin
          busy     <= 1'b0;
          rb_ack   <= 1'b1;
          rb_error <= pending_addr[11:4] != 8'd0;
          rb_rdata <= 32'b0;
          if (pending_addr[11:4] == 8'd0) begin
            if (pending_write)
              regfile[pending_addr[3:0]] <= pending_wdata;
            else
              rb_rdata <= regfile[pending_addr[3:0]];
          end
        end else begin
          wait_count <= wait_count - 8'd1;
        end
      end
    end
  end

endmodule
