// Clock gate of one port's logic, test enable on test_mode.
module xbar_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_mode,
  output wire gclk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
