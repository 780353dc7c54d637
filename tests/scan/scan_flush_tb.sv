`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  // CHAIN_BIT, CHAIN_LENGTH, CHAIN_INVERTS, CHAINS, PORT_WIDTH and LONGEST
  // come from the generated header.
  localparam int SPAN = LONGEST + 4;
  localparam int WALK_ONE = SPAN;
  localparam int WALK_ZERO = 3 * SPAN + 1;
  localparam int RANDOM_START = 4 * SPAN + 2;
  localparam int CYCLES = 7 * SPAN + 2;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic rst_n;
  logic [PORT_WIDTH-1:0] scan_in;
  wire [PORT_WIDTH-1:0] scan_out;

  bit driven [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  scan_flush_dut u_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b1;
    forever #5 clk = ~clk;
  end

  // STIMULUS
  function automatic bit stimulus(int cycle);
    if (cycle < WALK_ONE)
      return 1'b0;
    if (cycle == WALK_ONE)
      return 1'b1;
    if (cycle <= 2 * SPAN)
      return 1'b0;
    if (cycle < WALK_ZERO)
      return 1'b1;
    if (cycle == WALK_ZERO)
      return 1'b0;
    if (cycle < RANDOM_START)
      return 1'b1;
    return 1'($urandom);
  endfunction

  // First change of the output after a lone bit was shifted in, or -1.
  function automatic int first_change(int chain, int start);
    for (int cycle = start + 1; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] != seen[chain][start])
        return cycle - start;
    return -1;
  endfunction

  // SHIFT
  // A bit driven before the rising edge of cycle n reaches scan_out after
  // the edge of cycle n + L - 1 and is sampled on the falling edge of
  // cycle n + L.
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[CHAIN_BIT[chain]];
        driven[chain][cycle] = stimulus(cycle);
        scan_in[CHAIN_BIT[chain]] = driven[chain][cycle];
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int errors;
      int first_error;
      length = CHAIN_LENGTH[chain];
      compared = 0;
      errors = 0;
      first_error = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        compared++;
        if (seen[chain][cycle] != (driven[chain][cycle - length] ^ CHAIN_INVERTS[chain])) begin
          errors++;
          if (first_error < 0)
            first_error = cycle;
        end
      end
      $display("scan_flush chain %0d one %0d zero %0d polarity %0d compared %0d errors %0d first %0d",
               CHAIN_BIT[chain], first_change(chain, WALK_ONE), first_change(chain, WALK_ZERO),
               seen[chain][WALK_ONE], compared, errors, first_error);
    end
    $display("scan_flush done %0d cycles", CYCLES);
    $finish;
  end

endmodule
