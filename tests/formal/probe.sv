// Conditions under which two slice mutants would differ, asserted never to occur out of reset.
module port_in_probe (
  input wire rst_n,
  input wire resolve,
  input wire d_short,
  input wire route_empty,
  input wire snap_empty,
  input wire chain_go,
  input wire p_valid
);
`ifdef SHORT_POP
  always @* if (rst_n) assert (!(resolve && d_short && !route_empty));
`endif
  // The lookup of a later frame open, not yet answered, when a short frame is resolved. This is
  // reachable and shows that the short-frame check can fail.
`ifdef SHORT_POP_NEAR
  always @* if (rst_n) assert (!(resolve && d_short && !snap_empty));
`endif
`ifdef CHAIN_MEETS_WRITE
  always @* if (rst_n) assert (!(chain_go && p_valid));
`endif
endmodule

bind xbar_port_in port_in_probe u_probe (.*);
