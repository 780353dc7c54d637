// Register block of the scheduler: frame credit limits and counters.
module xbar_sched_regs (
  clk,
  rst_n,
  rb_req,
  rb_write,
  rb_addr,
  rb_wdata,
  rb_ack,
  rb_rdata,
  rb_error,
  outstanding,
  credit_error,
  withheld,
  limit
);

`include "xbar_params.vh"

  input  wire                  clk;
  input  wire                  rst_n;
  input  wire                  rb_req;
  input  wire                  rb_write;
  input  wire [11:0]           rb_addr;
  input  wire [31:0]           rb_wdata;
  output reg                   rb_ack;
  output reg  [31:0]           rb_rdata;
  output reg                   rb_error;
  input  wire [128*NUM_VC-1:0] outstanding;
  input  wire [15:0]           credit_error;
  input  wire [15:0]           withheld;
  output reg  [128*NUM_VC-1:0] limit;

  // REQUEST REGISTER
  reg        access;
  reg        access_write;
  reg [11:0] access_addr;
  reg [7:0]  access_data;    // only TX_CREDIT is writable

  always @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 12'd0;
      access_data <= 8'd0;
    end else begin
      access <= rb_req;
      if (rb_req) begin
        access_write <= rb_write;
        access_addr <= rb_addr;
        access_data <= rb_wdata[7:0];
      end
    end
  end

  // DECODE
  wire [3:0] port = access_addr[5:2];
  wire [1:0] vc = access_addr[1:0];
  wire       vc_exists = ({30'd0, vc} < NUM_VC);
  wire       at_credit = (access_addr[11:6] == 6'h00);
  wire       at_outstanding = (access_addr[11:6] == 6'h01);
  wire       at_credit_error = (access_addr[11:4] == 8'h08);
  wire       at_withheld = (access_addr[11:4] == 8'h09);
  wire       read_only = at_outstanding | at_credit_error | at_withheld;
  wire       refused = ~at_credit & (access_write | ~read_only);

  // COUNTERS
  reg [255:0] credit_error_count;
  reg [255:0] withheld_count;
  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_error_count <= 256'd0;
      withheld_count <= 256'd0;
    end else begin
      for (k = 0; k < 16; k = k + 1) begin
        if (credit_error[k])
          credit_error_count[16*k +: 16] <= credit_error_count[16*k +: 16] + 16'd1;
        if (withheld[k])
          withheld_count[16*k +: 16] <= withheld_count[16*k +: 16] + 16'd1;
      end
    end
  end

  // TX_CREDIT
  // Entries are found by compare, not by a computed part-select, which one
  // netlist reader took at a negative offset.
  wire [7:0] entry = port * NUM_VC + vc;
  integer e;

  always @(posedge clk) begin
    if (!rst_n) begin
      limit <= {128*NUM_VC{1'b0}};
    end else if (access && access_write && at_credit && vc_exists) begin
      for (e = 0; e < 16*NUM_VC; e = e + 1) begin
        if (entry == e[7:0])
          limit[8*e +: 8] <= access_data;
      end
    end
  end

  // READ AND ANSWER
  reg [31:0] read_data;

  always @* begin
    read_data = 32'd0;
    for (e = 0; e < 16*NUM_VC; e = e + 1) begin
      if (entry == e[7:0] && at_credit && vc_exists)
        read_data[7:0] = limit[8*e +: 8];
      if (entry == e[7:0] && at_outstanding && vc_exists)
        read_data[7:0] = outstanding[8*e +: 8];
    end
    if (at_credit_error)
      read_data[15:0] = credit_error_count[16*access_addr[3:0] +: 16];
    if (at_withheld)
      read_data[15:0] = withheld_count[16*access_addr[3:0] +: 16];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= 32'd0;
      rb_error <= 1'b0;
    end else begin
      rb_ack <= access;
      rb_error <= access & refused;
      if (access)
        rb_rdata <= (refused || access_write) ? 32'd0 : read_data;
    end
  end

endmodule
