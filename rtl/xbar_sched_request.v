// Request capture and the request lines of the iterations.
module xbar_sched_request (
  clk,
  rst_n,
  phase,
  req_wait,
  req_two,
  req_one,
  req_last,
  match_out,
  match_vc,
  start_next,
  eligible,
  input_ok,
  accept_strobe,
  accept_matrix,
  vc_pick,
  head_one,
  head_last,
  request
);

`include "xbar_params.vh"

  input  wire                  clk;
  input  wire                  rst_n;
  input  wire [2:0]            phase;
  input  wire [256*NUM_VC-1:0] req_wait;
  input  wire [256*NUM_VC-1:0] req_two;
  input  wire [256*NUM_VC-1:0] req_one;
  input  wire [15:0]           req_last;
  input  wire [63:0]           match_out;      // output held by each input
  input  wire [31:0]           match_vc;
  input  wire [15:0]           start_next;     // first cell of the match issues at the coming edge
  input  wire [16*NUM_VC-1:0]  eligible;       // output j, VC v at j*NUM_VC + v, valid in phase 0
  input  wire [15:0]           input_ok;
  input  wire                  accept_strobe;
  input  wire [255:0]          accept_matrix;  // input i, output j at i*16 + j
  output reg  [511:0]          vc_pick;        // next VC of each pair, two bits
  output reg  [15:0]           head_one;       // req_one of the queue of the issued cell
  output reg  [15:0]           head_last;
  output reg  [255:0]          request;

  // round robin over the eligible VCs of one pair
  function [1:0] next_vc;
    input [3:0] eligible_vc;
    input [1:0] pointer;
    integer offset;
    reg [2:0] vc;
    reg found;
    begin
      next_vc = pointer;
      found = 1'b0;
      for (offset = 0; offset < NUM_VC; offset = offset + 1) begin
        vc = {1'b0, pointer} + offset[2:0];
        if ({29'd0, vc} >= NUM_VC)
          vc = vc - NUM_VC[2:0];
        if (!found && eligible_vc[vc[1:0]]) begin
          next_vc = vc[1:0];
          found = 1'b1;
        end
      end
    end
  endfunction

  // QUEUE OF THE MATCH HELD BY EACH INPUT
  reg [256*NUM_VC-1:0] held_queue;
  integer i;
  integer j;
  integer v;

  always @* begin
    for (i = 0; i < 16; i = i + 1)
      for (j = 0; j < 16; j = j + 1)
        for (v = 0; v < NUM_VC; v = v + 1)
          held_queue[(i*16 + j)*NUM_VC + v] = (match_out[4*i +: 4] == j[3:0]) & (match_vc[2*i +: 2] == v[1:0]);
  end

  // CAPTURE
  // A frame started by the grant leaving at the capture edge still shows in
  // its queue's wait bit, so that queue is taken from two instead. The
  // select is settled from registers before the edge, and the pins see one
  // multiplexer. The request bits are cleared in reset, so that the slot
  // that follows a reset, which starts before the first capture edge,
  // iterates on no request. An input in link reset is captured with no
  // request, since the link reset's drain may clear its queues before the
  // slot that iterates on them ends.
  wire                 capture_edge = (phase == 3'd7);
  reg  [256*NUM_VC-1:0] queue_bits;
  reg  [256*NUM_VC-1:0] queue_next;
  reg  [15:0]           one_next;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      one_next[i] = |(req_one[i*16*NUM_VC +: 16*NUM_VC] & held_queue[i*16*NUM_VC +: 16*NUM_VC]);
      for (j = 0; j < 16*NUM_VC; j = j + 1) begin
        if (start_next[i] && held_queue[i*16*NUM_VC + j])
          queue_next[i*16*NUM_VC + j] = input_ok[i] & req_two[i*16*NUM_VC + j];
        else
          queue_next[i*16*NUM_VC + j] = input_ok[i] & req_wait[i*16*NUM_VC + j];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      queue_bits <= {256*NUM_VC{1'b0}};
    else if (capture_edge)
      queue_bits <= queue_next;
  end

  always @(posedge clk) begin
    head_one <= one_next;
    head_last <= req_last;
  end

  // ELIGIBILITY OF THE SLOT
  reg [16*NUM_VC-1:0] slot_eligible;
  reg [15:0]          slot_input_ok;

  always @(posedge clk) begin
    if (phase == 3'd0) begin
      slot_eligible <= eligible;
      slot_input_ok <= input_ok;
    end
  end

  // The VC of every pair is picked beside the arbiters, so that the accept
  // only selects it.
  reg [3:0]   pair_vcs;
  reg [511:0] vc_pointer;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      for (j = 0; j < 16; j = j + 1) begin
        pair_vcs = 4'd0;
        for (v = 0; v < NUM_VC; v = v + 1)
          pair_vcs[v] = queue_bits[(i*16 + j)*NUM_VC + v] & slot_eligible[j*NUM_VC + v];
        request[i*16 + j] = slot_input_ok[i] & (|pair_vcs);
        vc_pick[2*(i*16 + j) +: 2] = next_vc(pair_vcs, vc_pointer[2*(i*16 + j) +: 2]);
      end
    end
  end

  // VC POINTERS
  reg [511:0] pointer_next;
  integer pair;

  always @* begin
    for (pair = 0; pair < 256; pair = pair + 1) begin
      if ({30'd0, vc_pick[2*pair +: 2]} == NUM_VC - 1)
        pointer_next[2*pair +: 2] = 2'd0;
      else
        pointer_next[2*pair +: 2] = vc_pick[2*pair +: 2] + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      vc_pointer <= 512'd0;
    end else if (accept_strobe) begin
      for (pair = 0; pair < 256; pair = pair + 1) begin
        if (accept_matrix[pair])
          vc_pointer[2*pair +: 2] <= pointer_next[2*pair +: 2];
      end
    end
  end

endmodule
