// Port-exact stand-in for xbar_sched, driven by the unit bench through hierarchical names.
module xbar_sched (
  clk_core, rst_n,
  req_wait, req_two, req_one, req_last,
  gnt_valid, gnt_out, gnt_vc, gnt_discard, gnt_empty,
  crd_cell_free, crd_cell_vc, crd_read_start, crd_start_vc,
  crd_frame_free, crd_frame_vc, crd_port_en, crd_port_rst,
  crd_port_idle, crd_out_en,
  xsel_valid, xsel_in,
  rb_req, rb_write, rb_addr, rb_wdata, rb_ack, rb_rdata, rb_error,
  scan_en, test_mode, scan_in, scan_out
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
  output reg  [15:0]           xsel_valid;
  output reg  [63:0]           xsel_in;
  input  wire                  rb_req;
  input  wire                  rb_write;
  input  wire [11:0]           rb_addr;
  input  wire [31:0]           rb_wdata;
  output reg                   rb_ack;
  output reg  [31:0]           rb_rdata;
  output reg                   rb_error;
  input  wire                  scan_en;
  input  wire                  test_mode;
  input  wire [3:0]            scan_in;
  output wire [3:0]            scan_out;

  // BENCH CONTROLS
  reg [15:0] drive_xsel_valid = 16'b0;
  reg [63:0] drive_xsel_in = 64'b0;
  reg [7:0]  answer_delay = 8'd1;
  reg [31:0] request_count = 32'd0;
  reg [31:0] violation_count = 32'd0;
  reg        seen_reset = 1'b0;       // nothing is judged before the first reset

  assign gnt_valid     = 16'b0;
  assign gnt_out       = 64'b0;
  assign gnt_vc        = 32'b0;
  assign gnt_discard   = 16'b0;
  assign crd_port_idle = 16'b0;
  assign crd_out_en    = 16'b0;
  assign scan_out      = 4'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      xsel_valid <= 16'b0;
      xsel_in    <= 64'b0;
    end else begin
      xsel_valid <= drive_xsel_valid;
      xsel_in    <= drive_xsel_in;
    end
  end

  reg [7:0]  wait_count;
  reg        busy;
  reg        pending_write;
  reg [11:0] pending_addr;
  reg [31:0] pending_wdata;
  reg [31:0] regfile [0:15];
  integer    r;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      seen_reset <= 1'b1;
      busy       <= 1'b0;
      rb_ack     <= 1'b0;
      rb_rdata   <= 32'b0;
      rb_error   <= 1'b0;
      wait_count <= 8'd0;
      for (r = 0; r < 16; r = r + 1)
        regfile[r] <= 32'b0;
    end else begin
      rb_ack <= 1'b0;
      if (rb_req) begin
        request_count <= request_count + 32'd1;
        if (seen_reset && busy)
          violation_count <= violation_count + 32'd1;
        if (seen_reset && busy)
          $display("stand-in %m: request at %0t while busy", $time);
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
