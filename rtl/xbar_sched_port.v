// Idle state of every port as the scheduler sees it.
module xbar_sched_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] gnt_valid,
  input  wire [15:0] issue_any,
  input  wire        capture,
  input  wire [15:0] held_in,
  input  wire [15:0] held_out,
  input  wire        request_capture,  // the request capture edge (phase 7)
  input  wire [15:0] port_rst_in,      // link reset at the pins
  input  wire [15:0] port_rst,         // link reset as the slot takes it, one cycle later
  output reg  [15:0] port_idle
);

  // ports named by this cycle's grants, as input or as output
  wire [15:0] granted = gnt_valid | (issue_any & {16{capture}});
  integer k;

  // A grant keeps its ports busy for 24 cycles, the time for its cell and
  // its credit to come back.
  reg [79:0] quiet_count;

  // A port in link reset is idle only once no request captured before its
  // link reset can still be granted. The first capture with port_rst high
  // takes no request bit of the input; the slot that iterated on the bits
  // captured before it hands out its grants by the phase 0 that follows,
  // where they are seen as granted and start the quiet count. So the link
  // reset is settled from the cycle after that phase 0, and stays settled
  // while it lasts.
  reg  [15:0] rst_captured;
  reg  [15:0] rst_settled;
  wire [15:0] settled_next = port_rst & (rst_settled | (rst_captured & {16{capture}}));

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 80'd0;
      port_idle <= 16'hffff;
      rst_captured <= 16'd0;
      rst_settled <= 16'd0;
    end else begin
      rst_captured <= port_rst & (rst_captured | {16{request_capture}});
      rst_settled <= settled_next;
      for (k = 0; k < 16; k = k + 1) begin
        if (granted[k])
          quiet_count[5*k +: 5] <= 5'd23;
        else if (quiet_count[5*k +: 5] != 5'd0)
          quiet_count[5*k +: 5] <= quiet_count[5*k +: 5] - 5'd1;
        port_idle[k] <= ~held_in[k] & ~held_out[k] & ~granted[k] & (quiet_count[5*k +: 5] == 5'd0)
                        & (~port_rst_in[k] | settled_next[k]);
      end
    end
  end

endmodule
