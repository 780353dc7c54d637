// Crossbar selects, delayed to meet the cell words of each grant.
module xbar_sched_xsel (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  phase,
  input  wire [15:0] issue_valid,
  input  wire [63:0] issue_input,
  output reg  [15:0] xsel_valid,
  output reg  [63:0] xsel_in
);

  // The issue registers hold the slot's grants from phase 0 to phase 7, so
  // a load at the end of phase 4 covers cycles 5 to 12.
  always @(posedge clk) begin
    if (!rst_n) begin
      xsel_valid <= 16'd0;
      xsel_in <= 64'd0;
    end else if (phase == 3'd4) begin
      xsel_valid <= issue_valid;
      xsel_in <= issue_input;
    end
  end

endmodule
