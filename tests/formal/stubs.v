// Data paths cut for the proofs. Their outputs are left undriven, and the
// proof script makes every undriven net free in every cycle.
module xbar_crc32 (
  input  wire [31:0] crc_in,
  input  wire [63:0] data,
  input  wire [1:0]  mode,
  output wire [31:0] crc_out
);
endmodule

module xbar_sram_256x32 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);
endmodule

module xbar_sram_256x128 (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);
endmodule
