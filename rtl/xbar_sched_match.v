// iSLIP iterations, held matches and grant issue.
module xbar_sched_match (
  clk,
  rst_n,
  phase,
  request,
  vc_pick,
  head_one,
  head_last,
  out_disabled,
  port_rst,
  credit_ok,
  gnt_empty,
  gnt_valid,
  gnt_out,
  gnt_vc,
  gnt_discard,
  match_out,
  match_vc,
  start_next,
  accept_strobe,
  accept_matrix,
  issue_now,
  issue_now_vc,
  issue_now_first,
  issue_valid,
  issue_any,
  issue_vc,
  issue_first,
  issue_input,
  returned,
  withheld,
  held_in,
  held_out
);

`include "xbar_params.vh"

  input  wire                  clk;
  input  wire                  rst_n;
  input  wire [2:0]            phase;
  input  wire [255:0]          request;        // input i, output j at i*16 + j
  input  wire [511:0]          vc_pick;        // two bits per input and output
  input  wire [15:0]           head_one;
  input  wire [15:0]           head_last;
  input  wire [15:0]           out_disabled;
  input  wire [15:0]           port_rst;
  input  wire [16*NUM_VC-1:0]  credit_ok;
  input  wire [15:0]           gnt_empty;
  output reg  [15:0]           gnt_valid;
  output reg  [63:0]           gnt_out;
  output reg  [31:0]           gnt_vc;
  output reg  [15:0]           gnt_discard;
  output reg  [63:0]           match_out;      // per input
  output reg  [31:0]           match_vc;
  output wire [15:0]           start_next;
  output wire                  accept_strobe;
  output wire [255:0]          accept_matrix;
  output reg  [15:0]           issue_now;      // per output, phase 7, cell credit taken
  output wire [31:0]           issue_now_vc;
  output wire [15:0]           issue_now_first;
  output reg  [15:0]           issue_valid;    // per output, the slot's grant
  output reg  [15:0]           issue_any;
  output reg  [31:0]           issue_vc;
  output reg  [15:0]           issue_first;
  output reg  [63:0]           issue_input;
  output reg  [15:0]           returned;       // per output, the slice found no cell
  output reg  [15:0]           withheld;
  output wire [15:0]           held_in;
  output wire [15:0]           held_out;

  // SLOT PHASES
  wire capture      = (phase == 3'd0);
  wire first_accept = (phase == 3'd2);
  wire accept_phase = (phase == 3'd2) | (phase == 3'd4) | (phase == 3'd6);
  wire issue_phase  = (phase == 3'd7);

  function [3:0] encode16;
    input [15:0] one_hot;
    integer k;
    begin
      encode16 = 4'd0;
      for (k = 0; k < 16; k = k + 1)
        encode16 = encode16 | ({4{one_hot[k]}} & k[3:0]);
    end
  endfunction

  // MATCH STATE
  // Every match is kept twice, by input for the grant registers and by
  // output for the credits, and both copies change on the same events.
  reg [15:0] match_valid;
  reg [15:0] match_started;
  reg [15:0] out_valid;
  reg [63:0] out_owner;
  reg [31:0] out_vc;
  reg [15:0] out_started;
  reg [15:0] out_discard;
  reg [15:0] in_busy;
  reg [15:0] out_busy;
  reg [15:0] slot_disabled;   // outputs that took matches without credit this slot
  reg [15:0] grant_first;
  reg [15:0] out_kept;
  reg [15:0] out_live;
  reg [255:0] grant_matrix;   // output j, input i at j*16 + i
  reg [63:0] grant_pointer;
  reg [63:0] accept_pointer;

  assign held_in = match_valid;
  assign held_out = out_valid;

  // RELEASE AT CAPTURE
  wire [15:0] issued_last = (grant_first & head_one) | (~grant_first & head_last);
  wire [15:0] release_in = gnt_valid & issued_last;
  reg  [15:0] release_out;
  integer i;
  integer j;

  always @* begin
    for (j = 0; j < 16; j = j + 1)
      release_out[j] = issue_any[j] & release_in[out_owner[4*j +: 4]];
  end

  // GRANT AND ACCEPT ARBITERS
  wire [255:0] grant_next;
  wire [255:0] accept_next;
  wire [15:0]  accepted_out;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < 16; a = a + 1) begin : g_arbiter
      wire [15:0] column_request;
      wire [15:0] row_grant;
      wire [15:0] column_accept;

      for (b = 0; b < 16; b = b + 1) begin : g_line
        assign column_request[b] = request[b*16 + a] & ~in_busy[b] & ~out_busy[a];
        assign row_grant[b] = grant_matrix[b*16 + a];
        assign column_accept[b] = accept_next[b*16 + a];
      end

      xbar_sched_rr16 u_grant (
        .request (column_request),
        .pointer (grant_pointer[4*a +: 4]),
        .grant   (grant_next[16*a +: 16])
      );

      xbar_sched_rr16 u_accept (
        .request (row_grant),
        .pointer (accept_pointer[4*a +: 4]),
        .grant   (accept_next[16*a +: 16])
      );

      assign accepted_out[a] = |column_accept;
    end
  endgenerate

  assign accept_strobe = accept_phase;
  assign accept_matrix = accept_next;

  // The arbiters run every cycle, and only the results of phases 1, 3 and 5
  // are taken by the accept phase that follows.
  always @(posedge clk) begin
    grant_matrix <= grant_next;
  end

  // ACCEPTED PAIRS
  reg [15:0] accepted;
  reg [63:0] accept_index;
  reg [63:0] grant_index;
  reg [31:0] owner_vc;
  reg [31:0] accept_vc;

  always @* begin
    accept_vc = 32'd0;
    owner_vc = 32'd0;
    for (i = 0; i < 16; i = i + 1) begin
      accepted[i] = |accept_next[16*i +: 16];
      accept_index[4*i +: 4] = encode16(accept_next[16*i +: 16]);
      for (j = 0; j < 16; j = j + 1) begin
        accept_vc[2*i +: 2] = accept_vc[2*i +: 2] | ({2{accept_next[16*i + j]}} & vc_pick[2*(i*16 + j) +: 2]);
        owner_vc[2*j +: 2] = owner_vc[2*j +: 2] | ({2{accept_next[16*i + j]}} & vc_pick[2*(i*16 + j) +: 2]);
      end
    end
    for (j = 0; j < 16; j = j + 1)
      grant_index[4*j +: 4] = encode16(grant_matrix[16*j +: 16]);
  end

  // ISSUE CHECK, PER OUTPUT
  // A match is a discard when its output is disabled or in link reset as its
  // first cell issues, or once a link reset starts during the frame, and it
  // stays one to the last cell. A match formed on an output that was
  // disabled at the capture is a discard from the start, because its frame
  // credit was never checked.
  reg  [15:0] issue_discard;
  reg  [15:0] short_of_credit;
  reg  [15:0] issue_in;
  reg  [15:0] discard_in;
  reg  [3:0]  held;

  always @* begin
    for (j = 0; j < 16; j = j + 1) begin
      issue_discard[j] = out_discard[j] | port_rst[j] | (out_disabled[j] & ~out_started[j]);
      short_of_credit[j] = ~credit_ok[j*NUM_VC + {30'd0, out_vc[2*j +: 2]}];
      issue_now[j] = issue_phase & out_valid[j] & ~issue_discard[j] & ~short_of_credit[j];
    end
    for (i = 0; i < 16; i = i + 1) begin
      held = match_out[4*i +: 4];
      issue_in[i] = match_valid[i] & (issue_discard[held] | ~short_of_credit[held]);
      discard_in[i] = issue_discard[held];
    end
  end

  assign issue_now_vc = out_vc;
  assign issue_now_first = ~out_started;
  // A withheld first cell keeps its input busy for the next slot, so the
  // capture can take the frame as started whether or not it issues.
  assign start_next = {16{issue_phase}} & match_valid & ~match_started;

  // EMPTY GRANTS
  // gnt_empty is taken 1 to 6 cycles after the grant, so a return never
  // meets the issue or the capture.
  wire       empty_window = (phase != 3'd0) & (phase != 3'd7);
  reg [15:0] empty_out;

  always @* begin
    for (j = 0; j < 16; j = j + 1)
      empty_out[j] = empty_window & out_live[j] & gnt_empty[issue_input[4*j +: 4]];
  end

  always @* begin
    returned = empty_out & issue_valid;
  end

  // MATCH UPDATE
  always @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 16'd0;
      match_out <= 64'd0;
      match_vc <= 32'd0;
      match_started <= 16'd0;
      out_valid <= 16'd0;
      out_owner <= 64'd0;
      out_vc <= 32'd0;
      out_started <= 16'd0;
      out_discard <= 16'd0;
      in_busy <= 16'd0;
      out_busy <= 16'd0;
      slot_disabled <= 16'd0;
      grant_first <= 16'd0;
      out_kept <= 16'd0;
      out_live <= 16'd0;
      grant_pointer <= 64'd0;
      accept_pointer <= 64'd0;
      gnt_valid <= 16'd0;
      gnt_out <= 64'd0;
      gnt_vc <= 32'd0;
      gnt_discard <= 16'd0;
      issue_valid <= 16'd0;
      issue_any <= 16'd0;
      issue_vc <= 32'd0;
      issue_first <= 16'd0;
      issue_input <= 64'd0;
      withheld <= 16'd0;
    end else begin
      gnt_valid <= 16'd0;
      withheld <= 16'd0;

      if (capture) begin
        match_valid <= match_valid & ~release_in;
        out_valid <= out_valid & ~release_out;
        out_kept <= issue_any & ~release_out;
        in_busy <= match_valid & ~release_in;
        out_busy <= out_valid & ~release_out;
        slot_disabled <= out_disabled;
      end

      if (accept_phase) begin
        out_busy <= out_busy | accepted_out;
        for (i = 0; i < 16; i = i + 1) begin
          if (accepted[i]) begin
            match_valid[i] <= 1'b1;
            match_out[4*i +: 4] <= accept_index[4*i +: 4];
            match_vc[2*i +: 2] <= accept_vc[2*i +: 2];
            match_started[i] <= 1'b0;
            in_busy[i] <= 1'b1;
            if (first_accept)
              accept_pointer[4*i +: 4] <= accept_index[4*i +: 4] + 4'd1;
          end
        end
        for (j = 0; j < 16; j = j + 1) begin
          if (accepted_out[j]) begin
            out_valid[j] <= 1'b1;
            out_owner[4*j +: 4] <= grant_index[4*j +: 4];
            out_vc[2*j +: 2] <= owner_vc[2*j +: 2];
            out_started[j] <= 1'b0;
            out_discard[j] <= slot_disabled[j];
            if (first_accept)
              grant_pointer[4*j +: 4] <= grant_index[4*j +: 4] + 4'd1;
          end
        end
      end

      // the slice found no cell, so the frame ends here
      out_live <= out_live & ~empty_out;
      for (j = 0; j < 16; j = j + 1) begin
        if (empty_out[j] && out_kept[j]) begin
          out_valid[j] <= 1'b0;
          out_kept[j] <= 1'b0;
          match_valid[issue_input[4*j +: 4]] <= 1'b0;
        end
      end

      if (issue_phase) begin
        gnt_valid <= issue_in;
        grant_first <= issue_in & ~match_started;
        match_started <= match_started | issue_in;
        out_started <= out_started | (out_valid & (issue_discard | ~short_of_credit));
        out_discard <= out_discard | (out_valid & issue_discard);
        withheld <= out_valid & ~issue_discard & short_of_credit;
        issue_valid <= issue_now;
        issue_any <= out_valid & (issue_discard | ~short_of_credit);
        out_live <= out_valid & (issue_discard | ~short_of_credit);
        issue_vc <= out_vc;
        issue_first <= ~out_started;
        issue_input <= out_owner;
        for (i = 0; i < 16; i = i + 1) begin
          if (issue_in[i]) begin
            gnt_out[4*i +: 4] <= match_out[4*i +: 4];
            gnt_vc[2*i +: 2] <= match_vc[2*i +: 2];
            gnt_discard[i] <= discard_in[i];
          end
        end
      end
    end
  end

endmodule
