// Round-robin pick of one of 16 requests, starting at a pointer.
module xbar_sched_rr16 (
  input  wire [15:0] request,
  input  wire [3:0]  pointer,
  output wire [15:0] grant
);

  // first set bit from bit 0 upwards
  function [15:0] lowest_set;
    input [15:0] bits;
    integer k;
    reg seen;
    begin
      seen = 1'b0;
      for (k = 0; k < 16; k = k + 1) begin
        lowest_set[k] = bits[k] & ~seen;
        seen = seen | bits[k];
      end
    end
  endfunction

  // thermometer mask from the pointer
  reg [15:0] at_or_above;
  integer k;

  always @* begin
    for (k = 0; k < 16; k = k + 1)
      at_or_above[k] = (k >= pointer);
  end

  wire [15:0] upper_request = request & at_or_above;
  wire [15:0] upper_grant   = lowest_set(upper_request);
  wire [15:0] wrap_grant    = lowest_set(request);

  assign grant = (|upper_request) ? upper_grant : wrap_grant;

endmodule
