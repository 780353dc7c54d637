// Egress FIFO store, 128 words of 64 bits, one read and one write a cycle.
module xbar_sram_128x64_2p (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        we,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        re,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata
);

  // enables held off in shift mode
  wire we_func = we & ~test_mode;
  wire re_func = re & ~test_mode;

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (we_func),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (re_func),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
