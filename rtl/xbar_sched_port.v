// Idle state of every port as the scheduler sees it.
module xbar_sched_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] gnt_valid,
  input  wire [15:0] issue_any,
  input  wire        capture,
  input  wire [15:0] held_in,
  input  wire [15:0] held_out,
  output reg  [15:0] port_idle
);

  // ports named by this cycle's grants, as input or as output
  wire [15:0] granted = gnt_valid | (issue_any & {16{capture}});
  integer k;

  // A grant keeps its ports busy for 24 cycles, the time for its cell and
  // its credit to come back.
  reg [79:0] quiet_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 80'd0;
      port_idle <= 16'hffff;
    end else begin
      for (k = 0; k < 16; k = k + 1) begin
        if (granted[k])
          quiet_count[5*k +: 5] <= 5'd23;
        else if (quiet_count[5*k +: 5] != 5'd0)
          quiet_count[5*k +: 5] <= quiet_count[5*k +: 5] - 5'd1;
        port_idle[k] <= ~held_in[k] & ~held_out[k] & ~granted[k] & (quiet_count[5*k +: 5] == 5'd0);
      end
    end
  end

endmodule
