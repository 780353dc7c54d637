// Link memory or route table, 256 words of 32 bits, one access a cycle.
module xbar_sram_256x32 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  // enables held off in shift mode
  wire ce_func = ce & ~test_mode;
  wire we_func = we & ~test_mode;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce_func),
    .we_in   (we_func),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
