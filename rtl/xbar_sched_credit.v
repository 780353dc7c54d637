// Cell and frame credits of every output and VC.
module xbar_sched_credit (
  clk,
  rst_n,
  phase,
  issue_now,
  issue_now_vc,
  issue_now_first,
  issue_valid,
  issue_vc,
  issue_first,
  returned,
  cell_free,
  cell_vc,
  read_start,
  start_vc,
  frame_free,
  frame_vc,
  port_rst,
  out_disabled,
  limit,
  eligible,
  credit_ok,
  outstanding,
  credit_error
);

`include "xbar_params.vh"

  input  wire                   clk;
  input  wire                   rst_n;
  input  wire [2:0]             phase;
  input  wire [15:0]            issue_now;      // phase 7, takes effect with the grant registers
  input  wire [31:0]            issue_now_vc;
  input  wire [15:0]            issue_now_first;
  input  wire [15:0]            issue_valid;    // grant of the slot, held from phase 0
  input  wire [31:0]            issue_vc;
  input  wire [15:0]            issue_first;
  input  wire [15:0]            returned;       // slice found no cell for the slot's grant
  input  wire [15:0]            cell_free;
  input  wire [31:0]            cell_vc;
  input  wire [15:0]            read_start;
  input  wire [31:0]            start_vc;
  input  wire [15:0]            frame_free;
  input  wire [31:0]            frame_vc;
  input  wire [15:0]            port_rst;
  input  wire [15:0]            out_disabled;
  input  wire [128*NUM_VC-1:0]  limit;          // TX_CREDIT, 8 bits per output and VC
  output reg  [16*NUM_VC-1:0]   eligible;       // output j, VC v at j*NUM_VC + v
  output wire [16*NUM_VC-1:0]   credit_ok;
  output wire [128*NUM_VC-1:0]  outstanding;
  output reg  [15:0]            credit_error;

  reg [128*NUM_VC-1:0] frame_count;
  reg [48*NUM_VC-1:0]  cell_count;
  reg [48*NUM_VC-1:0]  reads_open;

  assign outstanding = frame_count;

  // EVENTS BY OUTPUT AND VC
  reg [16*NUM_VC-1:0] cell_taken;
  reg [16*NUM_VC-1:0] frame_taken;
  reg [16*NUM_VC-1:0] cell_back;
  reg [16*NUM_VC-1:0] frame_back;
  reg [16*NUM_VC-1:0] start_this_slot;
  reg [16*NUM_VC-1:0] read_start_here;
  reg [16*NUM_VC-1:0] cell_free_here;
  reg [16*NUM_VC-1:0] rrdy_here;
  integer j;
  integer v;
  integer q;

  always @* begin
    for (j = 0; j < 16; j = j + 1) begin
      for (v = 0; v < NUM_VC; v = v + 1) begin
        q = j*NUM_VC + v;
        cell_taken[q] = issue_now[j] & (issue_now_vc[2*j +: 2] == v[1:0]);
        frame_taken[q] = cell_taken[q] & issue_now_first[j];
        cell_back[q] = returned[j] & (issue_vc[2*j +: 2] == v[1:0]);
        frame_back[q] = cell_back[q] & issue_first[j];
        start_this_slot[q] = issue_valid[j] & issue_first[j] & (issue_vc[2*j +: 2] == v[1:0]);
        read_start_here[q] = read_start[j] & (start_vc[2*j +: 2] == v[1:0]);
        cell_free_here[q] = cell_free[j] & (cell_vc[2*j +: 2] == v[1:0]);
        rrdy_here[q] = frame_free[j] & (frame_vc[2*j +: 2] == v[1:0]);
      end
    end
  end

  // ELIGIBILITY AT CAPTURE
  // The counters already hold the grant leaving at the capture edge. A read
  // start or a cell credit counts in the cycle after its pin, one cycle
  // ahead of the counters, so a stalled VC restarts by T+29.
  reg cell_room;

  always @* begin
    for (q = 0; q < 16*NUM_VC; q = q + 1) begin
      cell_room = (cell_count[3*q +: 3] != 3'd0) | cell_free_here[q] | (reads_open[3*q +: 3] != 3'd0) | read_start_here[q];
      eligible[q] = out_disabled[q/NUM_VC] | ((frame_count[8*q +: 8] < limit[8*q +: 8]) & cell_room);
    end
  end

  // cell credit for the issue in phase 7
  genvar k;
  generate
    for (k = 0; k < 16*NUM_VC; k = k + 1) begin : g_credit
      assign credit_ok[k] = (cell_count[3*k +: 3] != 3'd0) | cell_free_here[k];
    end
  endgenerate

  // COUNTERS
  // The start is counted at the edge that loads the grant registers, but an
  // R_RDY whose pin was high in that cycle or the one before reaches the
  // counter one or two cycles later. Such an R_RDY is checked against the
  // count without the start, to keep the order R_RDY before start.
  wire       early_rrdy = (phase == 3'd0) | (phase == 3'd1);
  reg  [7:0] frames;
  reg  [7:0] frames_before;
  reg  [7:0] frames_down;
  reg  [7:0] frames_up;
  reg  [2:0] cells_down;
  reg  [2:0] cells_up;
  reg  [2:0] reads;
  reg        rrdy_taken;
  reg        back_taken;
  reg [15:0] error_next;
  reg [128*NUM_VC-1:0] frame_count_next;
  reg [48*NUM_VC-1:0]  cell_count_next;
  reg [48*NUM_VC-1:0]  reads_open_next;

  always @* begin
    for (j = 0; j < 16; j = j + 1)
      error_next[j] = frame_free[j] & ~port_rst[j] & ({30'd0, frame_vc[2*j +: 2]} >= NUM_VC);
    for (q = 0; q < 16*NUM_VC; q = q + 1) begin
      frames = frame_count[8*q +: 8];
      if (early_rrdy && start_this_slot[q])
        frames_before = frames - 8'd1;
      else
        frames_before = frames;

      // R_RDY first, then the returned frame, then the start
      rrdy_taken = rrdy_here[q] & (frames_before != 8'd0);
      if (rrdy_here[q] && !rrdy_taken && !port_rst[q/NUM_VC])
        error_next[q/NUM_VC] = 1'b1;
      if (rrdy_taken)
        back_taken = frame_back[q] & (frames[7:1] != 7'd0);
      else
        back_taken = frame_back[q] & (frames != 8'd0);

      // the issue arrives late in phase 7 and only selects a precomputed sum
      frames_down = frames - {7'd0, rrdy_taken} - {7'd0, back_taken};
      frames_up = frames + 8'd1 - {7'd0, rrdy_taken} - {7'd0, back_taken};
      if (frame_taken[q])
        frame_count_next[8*q +: 8] = frames_up;
      else
        frame_count_next[8*q +: 8] = frames_down;

      cells_up = cell_count[3*q +: 3] + {2'd0, cell_free_here[q]} + {2'd0, cell_back[q]};
      cells_down = cells_up - 3'd1;
      if (cell_taken[q])
        cell_count_next[3*q +: 3] = cells_down;
      else
        cell_count_next[3*q +: 3] = cells_up;

      reads = reads_open[3*q +: 3];
      if (read_start_here[q] && !cell_free_here[q])
        reads = reads + 3'd1;
      if (cell_free_here[q] && !read_start_here[q] && reads != 3'd0)
        reads = reads - 3'd1;
      reads_open_next[3*q +: 3] = reads;

      // a link reset holds the output at its reset credits
      if (port_rst[q/NUM_VC]) begin
        frame_count_next[8*q +: 8] = 8'd0;
        cell_count_next[3*q +: 3] = 3'd4;
        reads_open_next[3*q +: 3] = 3'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= {128*NUM_VC{1'b0}};
      cell_count <= {16*NUM_VC{3'd4}};
      reads_open <= {48*NUM_VC{1'b0}};
      credit_error <= 16'd0;
    end else begin
      frame_count <= frame_count_next;
      cell_count <= cell_count_next;
      reads_open <= reads_open_next;
      credit_error <= error_next;
    end
  end

endmodule
