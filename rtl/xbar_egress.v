// Egress of one port: cell FIFO and cut-through transmit.
module xbar_egress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [71:0] xi_cell,
  output reg         tx_valid,
  input  wire        tx_ready,
  input  wire        tx_stop,         // link reset starting or in progress
  output wire [63:0] tx_data,
  output wire        tx_last,
  output wire        tx_half,
  output wire [1:0]  tx_vc,
  output reg         cell_free,
  output reg  [1:0]  cell_free_vc,
  output reg         read_start,
  output reg  [1:0]  read_start_vc,
  output reg         cnt_tx_frame,
  output wire        empty,
  output wire        in_idle
);

  `include "xbar_params.vh"

  // VC numbers index the per-VC arrays at the width that NUM_VC needs, so
  // that no index runs past an array's end.
  localparam integer VC_BITS = (NUM_VC > 2) ? 2 : 1;
  localparam integer VC_SLOTS = 1 << VC_BITS;
  localparam integer CELLS = 4 * VC_SLOTS;

  // INPUT REGISTER
  reg        in_valid;
  reg [63:0] in_data;
  reg        in_eof;
  reg        in_half;
  reg        in_cell_last;
  reg [1:0]  in_vc;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= xi_cell[64];
  end

  always @(posedge clk) begin
    if (xi_cell[64]) begin
      in_data <= xi_cell[63:0];
      in_eof <= xi_cell[66];
      in_half <= xi_cell[67];
      in_cell_last <= xi_cell[68];
      in_vc <= xi_cell[70:69];
    end
  end

  // WRITE SIDE
  reg [2:0] wr_word;
  reg       writing;                  // a cell has words in but not its last
  reg [1:0] wr_cell [0:VC_SLOTS-1];

  wire [VC_BITS-1:0] in_vi = in_vc[VC_BITS-1:0];
  wire [VC_BITS+1:0] wr_slot = {in_vi, wr_cell[in_vi]};
  wire       wr_first = in_valid & (wr_word == 3'd0);
  wire       wr_end = in_valid & in_cell_last;

  integer v;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_word <= 3'd0;
      writing <= 1'b0;
      for (v = 0; v < VC_SLOTS; v = v + 1)
        wr_cell[v] <= 2'd0;
    end else if (in_valid) begin
      if (in_cell_last) begin
        wr_word <= 3'd0;
        writing <= 1'b0;
        wr_cell[in_vi] <= wr_cell[in_vi] + 2'd1;
      end else begin
        wr_word <= wr_word + 3'd1;
        writing <= 1'b1;
      end
    end
  end

  // cell descriptors, written with the last word of the cell
  reg [2:0] cell_words [0:CELLS-1];   // index of the last valid word
  reg       cell_eof [0:CELLS-1];
  reg       cell_half [0:CELLS-1];

  always @(posedge clk) begin
    if (wr_end) begin
      cell_words[wr_slot] <= wr_word;
      cell_eof[wr_slot] <= in_eof;
      cell_half[wr_slot] <= in_half;
    end
  end

  // ARRIVAL ORDER
  reg [1:0] order_vc [0:15];
  reg [3:0] order_head;
  reg [3:0] order_tail;
  reg [4:0] order_count;

  reg  [1:0] head_vc;                 // order_vc at order_head, held in flops
  wire       order_pop;

  // The read decision arrives late, so it only selects between counts
  // formed ahead of it.
  wire [4:0] order_up   = order_count + 5'd1;
  wire [4:0] order_down = order_count - 5'd1;
  wire       order_inc  = wr_first & ~order_pop;
  wire       order_dec  = order_pop & ~wr_first;
  wire [4:0] order_next = ({5{order_inc}} & order_up) | ({5{order_dec}} & order_down)
                        | ({5{~order_inc & ~order_dec}} & order_count);

  wire [3:0] head_after = order_head + 4'd1;

  always @(posedge clk) begin
    if (wr_first)
      order_vc[order_tail] <= in_vc;
    if (order_pop)
      head_vc <= (order_count == 5'd1) ? in_vc : order_vc[head_after];
    else if (order_count == 5'd0)
      head_vc <= in_vc;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      order_count <= 5'd0;
    end else begin
      if (wr_first)
        order_tail <= order_tail + 4'd1;
      if (order_pop)
        order_head <= order_head + 4'd1;
      order_count <= order_next;
    end
  end

  // READ SIDE
  reg [2:0] rd_word;
  reg [1:0] rd_cell [0:VC_SLOTS-1];
  reg [1:0] out_count;                // words held in the transmit registers
  reg       fetch;                    // a read is on the memory output

  // The head cell is still being written when it is the only one queued
  // and its last word has not come in, so only words already written are read.
  wire [VC_BITS-1:0] head_vi = head_vc[VC_BITS-1:0];
  wire [VC_BITS+1:0] rd_slot = {head_vi, rd_cell[head_vi]};
  wire       head_open = writing & (order_count == 5'd1);
  wire       word_ready = (order_count != 5'd0) & (~head_open | (rd_word < wr_word));
  wire       word_last = ~head_open & (rd_word == cell_words[rd_slot]);
  wire       room = ({1'b0, out_count} + {2'b00, fetch}) < 3'd3;
  wire       issue = word_ready & room;

  assign order_pop = issue & word_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_word <= 3'd0;
      for (v = 0; v < VC_SLOTS; v = v + 1)
        rd_cell[v] <= 2'd0;
    end else if (issue) begin
      if (word_last) begin
        rd_word <= 3'd0;
        rd_cell[head_vi] <= rd_cell[head_vi] + 2'd1;
      end else begin
        rd_word <= rd_word + 3'd1;
      end
    end
  end

  wire [63:0] ram_rdata;
  wire [6:0]  ram_waddr;
  wire [6:0]  ram_raddr;

  // the memory's address above the slot and word is zero below NUM_VC 3
  assign ram_waddr[VC_BITS+4:0] = {wr_slot, wr_word};
  assign ram_raddr[VC_BITS+4:0] = {rd_slot, rd_word};

  generate
    if (VC_BITS < 2) begin : g_addr_top
      assign ram_waddr[6:VC_BITS+5] = {(2 - VC_BITS){1'b0}};
      assign ram_raddr[6:VC_BITS+5] = {(2 - VC_BITS){1'b0}};
    end
  endgenerate

  xbar_sram_128x64_2p u_fifo (
    .clk       (clk),
    .test_mode (test_mode),
    .we        (in_valid),
    .waddr     (ram_waddr),
    .wdata     (in_data),
    .re        (issue),
    .raddr     (ram_raddr),
    .rdata     (ram_rdata)
  );

  // word attributes beside the memory read
  reg       fetch_last;
  reg       fetch_half;
  reg [1:0] fetch_vc;

  always @(posedge clk) begin
    if (!rst_n)
      fetch <= 1'b0;
    else
      fetch <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      fetch_last <= word_last & cell_eof[rd_slot];
      fetch_half <= word_last & cell_half[rd_slot];
      fetch_vc <= head_vc;
    end
  end

  // credit events
  always @(posedge clk) begin
    if (!rst_n) begin
      cell_free <= 1'b0;
      read_start <= 1'b0;
    end else begin
      cell_free <= issue & word_last;
      read_start <= issue & (rd_word == 3'd0);
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      cell_free_vc <= head_vc;
      read_start_vc <= head_vc;
    end
  end

  // TRANSMIT REGISTERS
  // The head register drives tx and two skid registers behind it absorb
  // the reads already issued when tx_ready falls. The next values with and
  // without a pop are formed from registers, so tx_ready only selects.
  // After a pop at most two words remain, so skid1 never shifts.
  wire [67:0] fetched = {fetch_vc, fetch_half, fetch_last, ram_rdata};
  reg  [67:0] head_word;
  reg  [67:0] skid0_word;
  reg  [67:0] skid1_word;

  wire        pop = tx_valid & tx_ready;

  wire [67:0] head_hold = (fetch && out_count == 2'd0) ? fetched : head_word;
  wire [67:0] head_pop = (out_count >= 2'd2) ? skid0_word : fetched;
  wire [67:0] skid0_hold = (fetch && out_count == 2'd1) ? fetched : skid0_word;
  wire [67:0] skid0_pop = (out_count == 2'd3) ? skid1_word : fetched;
  wire [67:0] skid1_hold = (fetch && out_count == 2'd2) ? fetched : skid1_word;

  always @(posedge clk) begin
    head_word <= pop ? head_pop : head_hold;
    skid0_word <= pop ? skid0_pop : skid0_hold;
    skid1_word <= skid1_hold;
  end

  wire [1:0] out_next = out_count + {1'b0, fetch} - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      tx_valid <= 1'b0;
      cnt_tx_frame <= 1'b0;
    end else begin
      out_count <= out_next;
      tx_valid <= (out_next != 2'd0) & ~tx_stop;
      cnt_tx_frame <= pop & head_word[64];
    end
  end

  assign tx_data = head_word[63:0];
  assign tx_last = head_word[64];
  assign tx_half = head_word[65];
  assign tx_vc = head_word[67:66];

  // STATUS
  assign in_idle = ~in_valid & ~writing;
  assign empty = in_idle & (order_count == 5'd0) & ~fetch & (out_count == 2'd0)
               & ~cell_free & ~read_start & ~cnt_tx_frame;

endmodule
