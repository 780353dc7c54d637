// Round-robin pick of one of 16 requests, starting at a pointer.
module xbar_sched_rr16 (
  input  wire [15:0] request,
  input  wire [3:0]  pointer,
  output wire [15:0] grant
);

  // first set bit from bit 0 upwards, with a prefix OR of four levels
  function [15:0] lowest_set;
    input [15:0] bits;
    integer k;
    integer span;
    reg [15:0] prefix;
    reg [15:0] wider;
    begin
      prefix = bits;
      for (span = 1; span < 16; span = span * 2) begin
        wider = prefix;
        for (k = span; k < 16; k = k + 1)
          wider[k] = prefix[k] | prefix[k - span];
        prefix = wider;
      end
      lowest_set = bits & ~{prefix[14:0], 1'b0};
    end
  endfunction

  // thermometer mask from the pointer
  reg [15:0] at_or_above;
  integer k;

  always @* begin
    for (k = 0; k < 16; k = k + 1)
      at_or_above[k] = (k[3:0] >= pointer);
  end

  wire [15:0] upper_request = request & at_or_above;
  wire [15:0] upper_grant   = lowest_set(upper_request);
  wire [15:0] wrap_grant    = lowest_set(request);

  assign grant = upper_grant | (wrap_grant & {16{~|upper_request}});

endmodule
