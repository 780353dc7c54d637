// Four-state models of the SRAMs for the reset check. They behave as the
// project's models when every control input is known. An unknown enable,
// write enable or address makes the read data unknown and, where a write
// may happen, the words it may reach unknown, so that no unknown control
// is taken as false.

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer k;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || $isunknown(addr_in))
        rd_out <= {128{1'bx}};
      else
        rd_out <= mem[addr_in];
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (k = 0; k < 256; k = k + 1)
            mem[k] <= {128{1'bx}};
        end else if (ce_in !== 1'b1 || we_in !== 1'b1)
          mem[addr_in] <= {128{1'bx}};
        else
          mem[addr_in] <= wd_in;
      end
    end
  end

endmodule

module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0]  wd_in,
  output reg  [31:0]  rd_out
);

  reg [31:0] mem [0:255];
  integer k;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || $isunknown(addr_in))
        rd_out <= {32{1'bx}};
      else
        rd_out <= mem[addr_in];
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (k = 0; k < 256; k = k + 1)
            mem[k] <= {32{1'bx}};
        end else if (ce_in !== 1'b1 || we_in !== 1'b1)
          mem[addr_in] <= {32{1'bx}};
        else
          mem[addr_in] <= wd_in;
      end
    end
  end

endmodule

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer k;

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (k = 0; k < 128; k = k + 1)
          mem[k] <= {64{1'bx}};
      end else if (wen_in !== 1'b1)
        mem[waddr_in] <= {64{1'bx}};
      else
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || $isunknown(raddr_in))
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
