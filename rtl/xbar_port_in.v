// Receive path, cell buffer and virtual output queues of one port.
module xbar_port_in (
  clk,
  rst_n,
  slot_phase,
  slot_onehot,
  test_mode,
  rx_valid,
  rx_ready,
  rx_data,
  rx_last,
  rx_half,
  rx_error,
  rx_vc,
  rx_enable,
  out_en,
  rx_credit,
  lk_req,
  lk_domain,
  lk_ack,
  lk_entry,
  gnt_valid,
  gnt_out,
  gnt_vc,
  gnt_discard,
  gnt_empty,
  req_wait,
  req_two,
  req_one,
  req_last,
  xo_cell,
  rdy_deq,
  rdy_deq_vc,
  rdy_drop,
  rdy_drop_vc,
  cnt_rx_frame,
  cnt_drop_crc,
  cnt_drop_route,
  cnt_drop_long,
  cnt_drop_nobuf,
  cnt_drop_credit,
  cnt_drop_disabled,
  cnt_discarded,
  cnt_empty,
  rx_idle,
  buf_empty,
  init_busy
);

  `include "xbar_params.vh"

  input  wire                 clk;
  input  wire                 rst_n;
  input  wire [2:0]           slot_phase;
  input  wire [7:0]           slot_onehot;
  input  wire                 test_mode;
  input  wire                 rx_valid;
  output wire                 rx_ready;
  input  wire [63:0]          rx_data;
  input  wire                 rx_last;
  input  wire                 rx_half;
  input  wire                 rx_error;
  input  wire [1:0]           rx_vc;
  input  wire                 rx_enable;
  input  wire [15:0]          out_en;
  input  wire [31:0]          rx_credit;
  output wire                 lk_req;
  output wire [7:0]           lk_domain;
  input  wire                 lk_ack;
  input  wire [31:0]          lk_entry;
  input  wire                 gnt_valid;
  input  wire [3:0]           gnt_out;
  input  wire [1:0]           gnt_vc;
  input  wire                 gnt_discard;
  output wire                 gnt_empty;
  output wire [16*NUM_VC-1:0] req_wait;
  output wire [16*NUM_VC-1:0] req_two;
  output wire [16*NUM_VC-1:0] req_one;
  output wire                 req_last;
  output wire [71:0]          xo_cell;
  output wire                 rdy_deq;
  output wire [1:0]           rdy_deq_vc;
  output wire                 rdy_drop;
  output wire [1:0]           rdy_drop_vc;
  output wire                 cnt_rx_frame;
  output wire                 cnt_drop_crc;
  output wire                 cnt_drop_route;
  output wire                 cnt_drop_long;
  output wire                 cnt_drop_nobuf;
  output wire                 cnt_drop_credit;
  output wire                 cnt_drop_disabled;
  output wire                 cnt_discarded;
  output wire                 cnt_empty;
  output wire                 rx_idle;
  output wire                 buf_empty;
  output wire                 init_busy;

  localparam integer QUEUES   = 16 * NUM_VC;
  localparam [2:0]   VC_LIMIT = NUM_VC[2:0];
  localparam [5:0]   VC_STEP  = NUM_VC[5:0];
  localparam [31:0]  CRC_GOOD = ~32'h2144DF1C;   // state that gives zlib's residue
  localparam [8:0]   LONG_WORD = 9'd268;          // index of word 269

  // Descriptor of a cell: [0] sof, [1] eof, [4:2] words - 1, [5] half, [7:6] rx_vc.
  // Link entry: [7:0] next cell, [15:8] descriptor of that next cell.

  // SLOT PHASE
  wire [3:0] phase = slot_onehot[3:0];

  // INITIALIZATION
  reg       init_r;
  reg [7:0] init_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_r     <= 1'b1;
      init_index <= 8'd0;
    end else if (init_r) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255)
        init_r <= 1'b0;
    end
  end

  // Forward declarations of the shared state
  wire        alloc_empty;
  wire        alloc_full;
  wire [7:0]  alloc_head;
  wire [2:0]  alloc_count;
  wire [31:0] lm_rdata;
  wire [8*QUEUES-1:0] head_all;
  wire [8*QUEUES-1:0] desc_all;
  wire [8*QUEUES-1:0] tail_all;
  wire [QUEUES-1:0]   queue_empty;
  wire [QUEUES-1:0]   empty_after;
  wire [3:0]          rx_room;
  wire                resolve;
  wire [31:0]         crc_next;

  // INPUT REGISTER
  reg        rx_ready_r;
  reg        in_open;                              // a frame is open at the pins
  reg        in_valid;
  reg        in_first;
  reg        in_last;
  reg        in_half;
  reg        in_error;
  reg [1:0]  in_vc;
  reg [63:0] in_data;

  wire accept    = rx_valid & rx_ready_r;
  wire open_next = accept ? ~rx_last : in_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_r <= 1'b0;
      in_open    <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      rx_ready_r <= ~init_r & (rx_enable | open_next);
      in_open    <= open_next;
      in_valid   <= accept;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      in_data  <= rx_data;
      in_first <= ~in_open;
      in_last  <= rx_last;
      in_half  <= rx_half;
      in_error <= rx_error;
      in_vc    <= rx_vc;
    end
  end

  assign rx_ready = rx_ready_r;

  // ROUTE LOOKUP
  // The domain byte and the output enables are taken at word 0 and the
  // lookup is asked at word 4, so frames of fewer than five words never ask
  // and lookups of one port are at least five cycles apart.
  reg        lk_req_r;
  reg [7:0]  lk_domain_r;
  reg [7:0]  first_domain;
  reg [15:0] first_out_en;

  wire [8:0] word_index;
  wire       lookup_now = in_valid & (word_index == 9'd4);

  always @(posedge clk) begin
    if (!rst_n)
      lk_req_r <= 1'b0;
    else
      lk_req_r <= lookup_now;
  end

  always @(posedge clk) begin
    if (in_valid & in_first) begin
      first_domain <= in_data[23:16];
      first_out_en <= out_en;
    end
    if (lookup_now)
      lk_domain_r <= first_domain;
  end

  assign lk_req    = lk_req_r;
  assign lk_domain = lk_domain_r;

  // Answers come back in request order, at most six cycles after the request.
  wire [15:0] snap_head;
  wire        snap_empty;
  wire        route_empty;
  wire [7:0]  route_head;
  wire        route_pop;

  xbar_rx_fifo #(.WIDTH(16), .DEPTH_LOG2(1)) u_snap (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lookup_now),
    .push_data (first_out_en),
    .pop       (lk_ack),
    .head      (snap_head),
    .empty     (snap_empty),
    .full      (),
    .count     ()
  );

  wire       route_invalid  = ~lk_entry[31] | ({1'b0, lk_entry[5:4]} >= VC_LIMIT);
  wire       route_disabled = ~snap_head[lk_entry[3:0]];

  xbar_rx_fifo #(.WIDTH(8), .DEPTH_LOG2(2)) u_route (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lk_ack),
    .push_data ({route_invalid, route_disabled, lk_entry[3:0], lk_entry[5:4]}),
    .pop       (route_pop),
    .head      (route_head),
    .empty     (route_empty),
    .full      (),
    .count     ()
  );

  // RECEIVE WORD
  reg [8:0]  word_next;
  reg        f_store;                              // words of the frame go to the buffer
  reg        f_credit_drop;
  reg        f_nobuf;
  reg        f_long;
  reg        f_error;
  reg [1:0]  f_vc;
  reg [7:0]  f_first_cell;
  reg [7:0]  cur_cell;
  reg [7:0]  prev_cell;
  reg [5:0]  f_cells;
  reg [2:0]  first_words;
  reg        first_eof;
  reg        first_half;
  reg [31:0] crc;
  reg [63:0] even_word;
  reg [63:0] odd_word;

  assign     word_index = in_first ? 9'd0 : word_next;
  wire [2:0] cell_word  = word_index[2:0];
  wire       later_cell = |word_index[8:3];
  wire       cell_start = (cell_word == 3'd0);

  wire       credit_ok    = ({1'b0, in_vc} < VC_LIMIT) & rx_room[in_vc];

  // The first cell is claimed at word 0 but taken off the free cells only at
  // word 4, so a frame too short to be stored gives its cell to the next one.
  wire       storing    = in_first ? credit_ok : f_store;
  wire       claim      = in_valid & storing & cell_start & ~alloc_empty;
  wire       alloc_take = (claim & later_cell) | (in_valid & storing & (word_index == 9'd4));
  wire       nobuf_now  = in_valid & storing & cell_start & alloc_empty;
  wire       long_now   = in_valid & (word_index == LONG_WORD) & (~in_last | ~in_half);
  wire       cell_kept  = in_valid & storing & ~nobuf_now;
  wire       word_kept  = cell_kept & ~long_now;
  wire [7:0] cell_now   = cell_start ? alloc_head : cur_cell;
  wire [7:0] prev_now   = cell_start ? cur_cell : prev_cell;
  wire [5:0] cells_now  = (in_first ? 6'd0 : f_cells) + {5'd0, claim};
  wire [1:0] vc_now     = in_first ? in_vc : f_vc;

  // A later cell is linked from its predecessor once its contents are final.
  wire        cell_done = (cell_word == 3'd7) | in_last | long_now;
  wire        link_push = cell_kept & later_cell & cell_done;
  wire [7:0]  link_desc = {f_vc, in_last & in_half, cell_word, in_last, 1'b0};

  always @(posedge clk) begin
    if (!rst_n) begin
      f_store <= 1'b0;
    end else if (in_valid) begin
      f_store <= storing & ~nobuf_now & ~long_now;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      if (word_index == 9'd511)
        word_next <= word_index;
      else
        word_next <= word_index + 9'd1;

      if (in_first) begin
        f_vc          <= in_vc;
        f_credit_drop <= ~credit_ok;
        f_error       <= in_error;
        f_long        <= 1'b0;
        f_nobuf       <= nobuf_now;
        f_first_cell  <= alloc_head;
      end else begin
        f_error <= f_error | in_error;
        f_long  <= f_long | long_now;
        f_nobuf <= f_nobuf | nobuf_now;
      end

      if (claim) begin
        cur_cell  <= alloc_head;
        prev_cell <= cur_cell;
      end
      f_cells <= cells_now;

      if (!later_cell) begin
        first_words <= cell_word;
        first_eof   <= in_last;
        first_half  <= in_last & in_half;
      end

      if (cell_word[0])
        odd_word <= in_data;
      else
        even_word <= in_data;

      crc <= crc_next;
    end
  end

  // CRC
  // Word 0 contributes its low half (SOF excluded), the last word its high
  // half or nothing (EOF excluded, and with half the CRC sat in the word before).
  wire [1:0]  crc_mode = in_first ? 2'd1 : (in_last ? (in_half ? 2'd0 : 2'd2) : 2'd3);
  xbar_crc32 u_crc (
    .crc_in  (in_first ? 32'hFFFFFFFF : crc),
    .data    (in_data),
    .mode    (crc_mode),
    .crc_out (crc_next)
  );

  // FRAME END
  reg        e_valid;
  reg        e_credit_drop;
  reg        e_long;
  reg        e_short;
  reg        e_bad;
  reg        e_nobuf;
  reg [5:0]  e_cells;
  reg [7:0]  e_first;
  reg [7:0]  e_tail;
  reg [7:0]  e_desc;

  always @(posedge clk) begin
    if (!rst_n)
      e_valid <= 1'b0;
    else
      e_valid <= in_valid & in_last;
  end

  always @(posedge clk) begin
    if (in_valid & in_last) begin
      e_credit_drop <= in_first ? ~credit_ok : f_credit_drop;
      e_long        <= (~in_first & f_long) | long_now;
      e_nobuf       <= (~in_first & f_nobuf) | nobuf_now;
      e_short       <= (word_index < 9'd4);
      e_bad         <= in_error | (~in_first & f_error);
      e_cells       <= cells_now;
      e_first       <= in_first ? alloc_head : f_first_cell;
      e_tail        <= claim ? alloc_head : cur_cell;
      if (later_cell)
        e_desc <= {vc_now, first_half, first_words, first_eof, 1'b1};
      else
        e_desc <= {vc_now, in_half, cell_word, 1'b1, 1'b1};
    end
  end

  wire        e_crc_bad = (crc != CRC_GOOD);
  wire        done_empty;
  wire [34:0] done_head;

  // Eight entries cover a frame waiting for its route answer with a runt
  // ending behind it in every cycle.
  xbar_rx_fifo #(.WIDTH(35), .DEPTH_LOG2(3)) u_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (e_valid),
    .push_data ({e_short, e_credit_drop, e_long, e_bad | e_crc_bad, e_nobuf, e_cells, e_first, e_tail, e_desc}),
    .pop       (resolve),
    .head      (done_head),
    .empty     (done_empty),
    .full      (),
    .count     ()
  );

  // RESOLUTION
  wire       d_short    = done_head[34];
  wire       d_credit   = done_head[33];
  wire       d_long     = done_head[32];
  wire       d_bad      = done_head[31];
  wire       d_nobuf    = done_head[30];
  wire [5:0] d_cells    = done_head[29:24];
  wire [7:0] d_first    = done_head[23:16];
  wire [7:0] d_tail     = done_head[15:8];
  wire [7:0] d_desc     = done_head[7:0];
  wire       r_invalid  = ~d_short & route_head[7];
  wire       r_disabled = ~d_short & route_head[6];
  wire [3:0] r_out      = route_head[5:2];
  wire [1:0] r_vc       = route_head[1:0];

  wire chain_full;

  // The outcome is taken into a stage register and applied from there.
  reg        st_valid;
  reg [6:0]  st_cause;                             // stored, credit, route, disabled, long, crc, nobuf
  reg        st_needs_chain;
  reg [5:0]  st_queue;
  reg [5:0]  st_cells;
  reg [7:0]  st_first;
  reg [7:0]  st_tail;
  reg [7:0]  st_desc;

  // A frame of fewer than five words has no route answer and counts as a CRC drop.
  wire drop_any    = d_credit | d_short | r_invalid | r_disabled | d_long | d_bad | d_nobuf;
  wire       above = ~d_credit & ~d_short;
  wire [6:0] cause = {~drop_any,
                      d_credit,
                      above & r_invalid,
                      above & ~r_invalid & r_disabled,
                      above & ~r_invalid & ~r_disabled & d_long,
                      (~d_credit & d_short) | (above & ~r_invalid & ~r_disabled & ~d_long & d_bad),
                      above & ~r_invalid & ~r_disabled & ~d_long & ~d_bad & d_nobuf};

  wire st_stored   = st_cause[6];
  wire st_owes_rdy = ~st_cause[6] & ~st_cause[5];

  wire st_stall  = (st_stored & p_valid) | (st_needs_chain & chain_full);
  wire st_apply  = st_valid & ~st_stall;
  assign resolve   = ~done_empty & (d_short | ~route_empty) & (~st_valid | st_apply);
  assign route_pop = resolve & ~d_short;

  always @(posedge clk) begin
    if (!rst_n)
      st_valid <= 1'b0;
    else if (resolve)
      st_valid <= 1'b1;
    else if (st_apply)
      st_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (resolve) begin
      st_cause       <= cause;
      st_needs_chain <= drop_any & ~d_credit & ~d_short & (d_cells != 6'd0);
      st_queue       <= {2'd0, r_out} * VC_STEP + {4'd0, r_vc};
      st_cells       <= d_cells;
      st_first       <= d_first;
      st_tail        <= d_tail;
      st_desc        <= d_desc;
    end
  end

  wire enqueue = st_apply & st_stored;
  wire rdy_rx  = st_apply & st_owes_rdy;

  wire [5:0] enq_queue = st_queue;
  wire       enq_empty = empty_after[enq_queue];
  wire [7:0] enq_old_tail = tail_all[8*enq_queue +: 8];

  reg cnt_rx_frame_r;
  reg cnt_drop_credit_r;
  reg cnt_drop_route_r;
  reg cnt_drop_disabled_r;
  reg cnt_drop_long_r;
  reg cnt_drop_crc_r;
  reg cnt_drop_nobuf_r;

  always @(posedge clk) begin
    if (!rst_n) begin
      cnt_rx_frame_r      <= 1'b0;
      cnt_drop_credit_r   <= 1'b0;
      cnt_drop_route_r    <= 1'b0;
      cnt_drop_disabled_r <= 1'b0;
      cnt_drop_long_r     <= 1'b0;
      cnt_drop_crc_r      <= 1'b0;
      cnt_drop_nobuf_r    <= 1'b0;
    end else begin
      cnt_rx_frame_r      <= st_apply & st_cause[6];
      cnt_drop_credit_r   <= st_apply & st_cause[5];
      cnt_drop_route_r    <= st_apply & st_cause[4];
      cnt_drop_disabled_r <= st_apply & st_cause[3];
      cnt_drop_long_r     <= st_apply & st_cause[2];
      cnt_drop_crc_r      <= st_apply & st_cause[1];
      cnt_drop_nobuf_r    <= st_apply & st_cause[0];
    end
  end

  assign cnt_rx_frame      = cnt_rx_frame_r;
  assign cnt_drop_credit   = cnt_drop_credit_r;
  assign cnt_drop_route    = cnt_drop_route_r;
  assign cnt_drop_disabled = cnt_drop_disabled_r;
  assign cnt_drop_long     = cnt_drop_long_r;
  assign cnt_drop_crc      = cnt_drop_crc_r;
  assign cnt_drop_nobuf    = cnt_drop_nobuf_r;

  // GRANT PIPELINE
  reg        g_valid;
  reg        g_discard;
  reg [3:0]  g_out;
  reg [1:0]  g_vc;
  reg        s_valid;
  reg        s_discard;
  reg        s_empty;
  reg [5:0]  s_queue;
  reg [1:0]  s_vc;
  reg [7:0]  s_cell;
  reg [7:0]  s_desc;

  wire [5:0] g_queue = {2'd0, g_out} * VC_STEP + {4'd0, g_vc};
  wire       g_vc_ok = ({1'b0, g_vc} < VC_LIMIT);

  always @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      g_valid <= phase[0] & gnt_valid;
      if (phase[1])
        s_valid <= g_valid;
    end
  end

  always @(posedge clk) begin
    if (phase[0]) begin
      g_out     <= gnt_out;
      g_vc      <= gnt_vc;
      g_discard <= gnt_discard;
    end
    if (phase[1]) begin
      s_discard <= g_discard;
      s_queue   <= g_queue;
      s_vc      <= g_vc;
      s_cell    <= head_all[8*g_queue +: 8];
      s_desc    <= desc_all[8*g_queue +: 8];
      s_empty   <= ~g_vc_ok | queue_empty[g_queue];
    end
  end

  // The entry of a dequeued cell may still sit in the pending-write register
  // when that cell was a tail just appended to, so it is taken from there.
  reg        p_valid;
  reg [7:0]  p_addr;
  reg [15:0] p_data;

  wire        deq_read  = phase[2] & s_valid & ~s_empty;
  reg         commit;                              // phase 3 after a dequeue read

  always @(posedge clk) begin
    if (!rst_n)
      commit <= 1'b0;
    else
      commit <= deq_read;
  end

  wire        bypass    = p_valid & (p_addr == s_cell);
  wire [15:0] next_link = bypass ? p_data : lm_rdata[15:0];
  wire        deq_last  = commit & s_desc[1];

  reg gnt_empty_r;
  reg cnt_discarded_r;
  reg last_r;

  always @(posedge clk) begin
    if (!rst_n) begin
      gnt_empty_r     <= 1'b0;
      cnt_discarded_r <= 1'b0;
      last_r          <= 1'b0;
    end else begin
      gnt_empty_r     <= phase[2] & s_valid & s_empty;
      cnt_discarded_r <= commit & s_discard & s_desc[1];
      if (commit)
        last_r <= ~s_desc[1] & next_link[9];
    end
  end

  assign gnt_empty     = gnt_empty_r;
  assign cnt_empty     = gnt_empty_r;
  assign cnt_discarded = cnt_discarded_r;
  assign req_last      = last_r;

  // QUEUES
  wire [16*NUM_VC-1:0] wait_all;
  wire [16*NUM_VC-1:0] two_all;
  wire [16*NUM_VC-1:0] one_all;

  genvar qi;
  generate
    for (qi = 0; qi < QUEUES; qi = qi + 1) begin : g_queue_state
      reg [7:0] head;
      reg [7:0] head_desc;
      reg [7:0] tail;
      reg [8:0] queued;                            // frames in the queue
      reg [8:0] waiting;                           // frames not started
      reg       req_wait_r;
      reg       req_two_r;
      reg       req_one_r;

      wire deq_hit   = commit & (s_queue == qi);
      wire enq_hit   = enqueue & (enq_queue == qi);
      wire leaves    = deq_hit & s_desc[1];
      wire starts    = deq_hit & s_desc[0];
      wire becomes_empty = (queued == 9'd0) | ((queued == 9'd1) & leaves);

      always @(posedge clk) begin
        if (!rst_n) begin
          queued     <= 9'd0;
          waiting    <= 9'd0;
          req_wait_r <= 1'b0;
          req_two_r  <= 1'b0;
          req_one_r  <= 1'b0;
        end else begin
          case ({enq_hit, leaves})
            2'b10:   queued <= queued + 9'd1;
            2'b01:   queued <= queued - 9'd1;
            default: queued <= queued;
          endcase
          case ({enq_hit, starts})
            2'b10:   waiting <= waiting + 9'd1;
            2'b01:   waiting <= waiting - 9'd1;
            default: waiting <= waiting;
          endcase
          req_wait_r <= (waiting != 9'd0);
          req_two_r  <= (waiting[8:1] != 8'd0);
          req_one_r  <= (queued != 9'd0) & head_desc[0] & head_desc[1];
        end
      end

      always @(posedge clk) begin
        if (enq_hit & becomes_empty) begin
          head      <= st_first;
          head_desc <= st_desc;
        end else if (deq_hit) begin
          head      <= next_link[7:0];
          head_desc <= next_link[15:8];
        end
        if (enq_hit)
          tail <= st_tail;
      end

      assign head_all[8*qi +: 8] = head;
      assign desc_all[8*qi +: 8] = head_desc;
      assign tail_all[8*qi +: 8] = tail;
      assign queue_empty[qi]     = (queued == 9'd0);
      assign empty_after[qi]     = becomes_empty;
      assign wait_all[qi]        = req_wait_r;
      assign two_all[qi]         = req_two_r;
      assign one_all[qi]         = req_one_r;
    end
  endgenerate

  assign req_wait = wait_all;
  assign req_two  = two_all;
  assign req_one  = one_all;

  // LINK MEMORY SCHEDULE
  // Phase 2 is the dequeue read and phase 3 the free push of the dequeued
  // cell. The other cycles go, on demand, to a chain return, the pending
  // write, a receive link write and a free pop, in that order.
  // A pop waits for every queued write, so it never reads an entry whose
  // link is still on its way, and nothing that links to the free top runs
  // while a pop is in flight.
  reg [7:0] free_top;
  // A pop is counted in the cycle after it, where nothing else changes the
  // count, to keep the pop decision out of the count's adder.
  reg [8:0] free_count;
  reg       free_some;                             // a cell is left after the pop in flight
  reg       pop_wait;

  wire        link_empty;
  wire [23:0] link_head;
  wire        chain_empty;
  wire [21:0] chain_head;

  wire open_slot = ~init_r & ~phase[2] & ~phase[3];
  wire chain_go  = open_slot & ~pop_wait & ~chain_empty;
  wire p_flush   = open_slot & ~chain_go & p_valid;
  wire link_go   = open_slot & ~chain_go & ~p_valid & ~link_empty;
  wire pop_go    = open_slot & ~chain_go & ~p_valid & link_empty & ~pop_wait & free_some & ~alloc_full;
  wire p_cancel  = commit & bypass;

  reg        lm_ce;
  reg        lm_we;
  reg [7:0]  lm_addr;
  reg [31:0] lm_wdata;

  always @* begin
    lm_ce    = 1'b0;
    lm_we    = 1'b0;
    lm_addr  = 8'd0;
    lm_wdata = 32'd0;
    if (init_r) begin
      lm_ce    = 1'b1;
      lm_we    = 1'b1;
      lm_addr  = init_index;
      lm_wdata = {24'd0, init_index + 8'd1};
    end else if (p_flush) begin
      lm_ce    = 1'b1;
      lm_we    = 1'b1;
      lm_addr  = p_addr;
      lm_wdata = {16'd0, p_data};
    end else if (chain_go) begin
      lm_ce    = 1'b1;
      lm_we    = 1'b1;
      lm_addr  = chain_head[21:14];
      lm_wdata = {24'd0, free_top};
    end else if (link_go) begin
      lm_ce    = 1'b1;
      lm_we    = 1'b1;
      lm_addr  = link_head[23:16];
      lm_wdata = {16'd0, link_head[15:0]};
    end else if (pop_go) begin
      lm_ce    = 1'b1;
      lm_addr  = free_top;
    end else if (deq_read) begin
      lm_ce    = 1'b1;
      lm_addr  = s_cell;
    end else if (commit) begin
      lm_ce    = 1'b1;
      lm_we    = 1'b1;
      lm_addr  = s_cell;
      lm_wdata = {24'd0, free_top};
    end
  end

  xbar_sram_256x32 u_link (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (lm_ce),
    .we        (lm_we),
    .addr      (lm_addr),
    .wdata     (lm_wdata),
    .rdata     (lm_rdata)
  );

  // FREE LIST
  always @(posedge clk) begin
    if (!rst_n) begin
      free_top   <= 8'd0;
      free_count <= 9'd256;
      free_some  <= 1'b1;
      pop_wait   <= 1'b0;
    end else begin
      pop_wait  <= pop_go;
      free_some <= (free_count != 9'd0) & ~(pop_wait & (free_count == 9'd1));
      if (pop_wait)
        free_top <= lm_rdata[7:0];
      else if (commit)
        free_top <= s_cell;
      else if (chain_go)
        free_top <= chain_head[13:6];
      if (pop_wait)
        free_count <= free_count - 9'd1;
      else if (commit)
        free_count <= free_count + 9'd1;
      else if (chain_go)
        free_count <= free_count + {3'd0, chain_head[5:0]};
    end
  end

  xbar_rx_fifo #(.WIDTH(8), .DEPTH_LOG2(2)) u_alloc (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pop_go),
    .push_data (free_top),
    .pop       (alloc_take),
    .head      (alloc_head),
    .empty     (alloc_empty),
    .full      (alloc_full),
    .count     (alloc_count)
  );

  xbar_rx_fifo #(.WIDTH(24), .DEPTH_LOG2(2)) u_link_writes (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (link_push),
    .push_data ({prev_now, link_desc, cell_now}),
    .pop       (link_go),
    .head      (link_head),
    .empty     (link_empty),
    .full      (),
    .count     ()
  );

  xbar_rx_fifo #(.WIDTH(22), .DEPTH_LOG2(1)) u_chains (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (st_apply & st_needs_chain),
    .push_data ({st_tail, st_first, st_cells}),
    .pop       (chain_go),
    .head      (chain_head),
    .empty     (chain_empty),
    .full      (chain_full),
    .count     ()
  );

  // PENDING WRITE
  // An appended frame is linked from the old tail through this register, so
  // the queue sees the frame at once and the write waits for a write slot.
  always @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (enqueue & ~enq_empty) begin
      p_valid <= 1'b1;
    end else if (p_flush | p_cancel) begin
      p_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (enqueue & ~enq_empty) begin
      p_addr <= enq_old_tail;
      p_data <= {st_desc, st_first};
    end
  end

  // RECEIVE CREDIT
  // A frame is counted from word 0 until its R_RDY is owed. The room flag is
  // compared on the next count to keep the credit check at word 0 short, so a
  // new RX_CREDIT value takes effect one cycle later.
  genvar vi;
  generate
    for (vi = 0; vi < 4; vi = vi + 1) begin : g_rx_count
      if (vi < NUM_VC) begin : g_used
        reg  [7:0] frames;
        reg        room;
        wire [7:0] credit = rx_credit[8*vi +: 8];
        wire [7:0] more   = frames + 8'd1;
        wire [7:0] fewer  = frames - 8'd1;
        wire [7:0] fewest = frames - 8'd2;
        wire       add    = in_valid & in_first & credit_ok & (in_vc == vi);
        wire       leave  = deq_last & (s_desc[7:6] == vi);
        wire       drop   = rdy_rx & (st_desc[7:6] == vi);

        always @(posedge clk) begin
          if (!rst_n) begin
            frames <= 8'd0;
            room   <= 1'b0;
          end else begin
            case ({add, leave, drop})
              3'b100: begin
                frames <= more;
                room   <= (more < credit);
              end
              3'b010, 3'b001, 3'b111: begin
                frames <= fewer;
                room   <= (fewer < credit);
              end
              3'b011: begin
                frames <= fewest;
                room   <= (fewest < credit);
              end
              default: begin
                room   <= (frames < credit);
              end
            endcase
          end
        end
        assign rx_room[vi] = room;
      end else begin : g_unused
        assign rx_room[vi] = 1'b0;
      end
    end
  endgenerate

  // A frame that leaves and one that is dropped in the same cycle each get
  // their own request, so runts at one word a cycle never wait.
  reg       rdy_deq_r;
  reg [1:0] rdy_deq_vc_r;
  reg       rdy_drop_r;
  reg [1:0] rdy_drop_vc_r;

  always @(posedge clk) begin
    if (!rst_n) begin
      rdy_deq_r  <= 1'b0;
      rdy_drop_r <= 1'b0;
    end else begin
      rdy_deq_r  <= deq_last;
      rdy_drop_r <= rdy_rx;
    end
  end

  always @(posedge clk) begin
    if (deq_last)
      rdy_deq_vc_r <= s_desc[7:6];
    if (rdy_rx)
      rdy_drop_vc_r <= st_desc[7:6];
  end

  assign rdy_deq     = rdy_deq_r;
  assign rdy_deq_vc  = rdy_deq_vc_r;
  assign rdy_drop    = rdy_drop_r;
  assign rdy_drop_vc = rdy_drop_vc_r;

  // CELL BUFFER
  // Bank b holds words 2b and 2b+1 and is read in phase 3+2b. A word pair is
  // written as soon as it is complete, or one cycle later if that cycle is the
  // bank's read phase, from the two staged half-lines.
  // Word 0 is never written on its own: a frame that ends there is short.
  wire         pair_write = word_kept & ~in_first & (cell_word[0] | in_last);
  wire [1:0]   pair_bank  = cell_word[2:1];
  wire [127:0] pair_data  = cell_word[0] ? {in_data, even_word} : {in_data, in_data};
  wire [2:0]   pair_read_phase = {pair_bank, 1'b1} + 3'd2;
  wire         rd_active  = s_valid & ~s_empty & ~s_discard;

  reg       late_valid;
  reg [1:0] late_bank;
  reg [7:0] late_addr;

  always @(posedge clk) begin
    if (!rst_n)
      late_valid <= 1'b0;
    else
      late_valid <= pair_write & (slot_phase == pair_read_phase);
  end

  always @(posedge clk) begin
    if (pair_write) begin
      late_bank <= pair_bank;
      late_addr <= cell_now;
    end
  end

  wire [511:0] bank_rdata;

  genvar bi;
  generate
    for (bi = 0; bi < 4; bi = bi + 1) begin : g_bank
      localparam [2:0] READ_PHASE = 3 + 2 * bi;
      wire       read_slot = slot_onehot[READ_PHASE];
      wire       late_hit  = late_valid & (late_bank == bi);
      wire       pair_hit  = pair_write & (pair_bank == bi);
      wire       do_write  = ~read_slot & (late_hit | pair_hit);
      wire       do_read   = read_slot & rd_active;
      wire [7:0] addr      = read_slot ? s_cell : (late_hit ? late_addr : cell_now);
      wire [127:0] wdata   = late_hit ? {odd_word, even_word} : pair_data;

      xbar_sram_256x128 u_bank (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (do_read | do_write),
        .we        (do_write),
        .addr      (addr),
        .wdata     (wdata),
        .rdata     (bank_rdata[128*bi +: 128])
      );
    end
  endgenerate

  // CELL OUTPUT
  reg        o_active;
  reg [5:0]  o_desc;
  reg [1:0]  o_vc;
  reg [63:0] odd_hold;
  reg [71:0] xo_r;
  reg [63:0] out_source;

  always @(posedge clk) begin
    if (!rst_n) begin
      o_active <= 1'b0;
    end else if (phase[3]) begin
      o_active <= rd_active;
    end
  end

  always @(posedge clk) begin
    if (phase[3]) begin
      o_desc <= s_desc[5:0];
      o_vc   <= s_vc;
    end
    case (slot_phase)
      3'd4:    odd_hold <= bank_rdata[127:64];
      3'd6:    odd_hold <= bank_rdata[255:192];
      3'd0:    odd_hold <= bank_rdata[383:320];
      3'd2:    odd_hold <= bank_rdata[511:448];
      default: odd_hold <= odd_hold;
    endcase
  end

  always @* begin
    case (slot_phase)
      3'd4:    out_source = bank_rdata[63:0];
      3'd6:    out_source = bank_rdata[191:128];
      3'd0:    out_source = bank_rdata[319:256];
      3'd2:    out_source = bank_rdata[447:384];
      default: out_source = odd_hold;
    endcase
  end

  wire [2:0] out_word   = slot_phase - 3'd4;
  wire       word_valid = o_active & (out_word <= o_desc[4:2]);
  wire       word_end   = word_valid & (out_word == o_desc[4:2]);
  wire       word_sof   = word_valid & (out_word == 3'd0) & o_desc[0];
  wire       word_eof   = word_end & o_desc[1];

  always @(posedge clk) begin
    if (!rst_n)
      xo_r <= 72'd0;
    else
      xo_r <= {1'b0, o_vc & {2{word_valid}}, word_end, word_eof & o_desc[5], word_eof, word_sof, word_valid, out_source & {64{word_valid}}};
  end

  assign xo_cell = xo_r;

  // STATUS
  reg rx_idle_r;
  reg buf_empty_r;

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_idle_r   <= 1'b0;
      buf_empty_r <= 1'b0;
    end else begin
      rx_idle_r   <= ~in_open & ~in_valid & ~e_valid & done_empty & route_empty & snap_empty & ~st_valid;
      buf_empty_r <= ~init_r & (free_count + {6'd0, alloc_count} == 9'd256) & link_empty & chain_empty & ~p_valid & done_empty & ~e_valid & ~st_valid;
    end
  end

  assign rx_idle   = rx_idle_r;
  assign buf_empty = buf_empty_r;
  assign init_busy = init_r;

endmodule
