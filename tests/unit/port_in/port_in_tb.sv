`timescale 1ns/1ps

module port_in_tb;

  `include "xbar_params.vh"

  localparam integer QUEUES = 16 * NUM_VC;

  // OUTCOMES
  localparam integer STORED   = 0;
  localparam integer CREDIT   = 1;
  localparam integer ROUTE    = 2;
  localparam integer DISABLED = 3;
  localparam integer LONG     = 4;
  localparam integer CRC      = 5;
  localparam integer NOBUF    = 6;

  class Frame;
    int        id;
    int        nwords;
    bit        half;
    bit [1:0]  vc;
    bit [7:0]  domain;
    bit        corrupt;
    bit        any_error;
    bit [63:0] words[];
    bit        errors[];
    int        credit_state;   // -1 not checked yet, 0 passed, 1 dropped
    bit [15:0] out_en_snap;
    int        cells;
    int        next_cell;
    int        queue;
    int        peak_use;
  endclass

  // DUT
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [2:0]  slot_phase = 3'd0;
  reg         rx_valid = 1'b0;
  wire        rx_ready;
  reg  [63:0] rx_data = 64'd0;
  reg         rx_last = 1'b0;
  reg         rx_half = 1'b0;
  reg         rx_error = 1'b0;
  reg  [1:0]  rx_vc = 2'd0;
  reg         rx_enable = 1'b1;
  reg  [15:0] out_en = 16'hFFFF;
  reg  [31:0] rx_credit = 32'd0;
  wire        lk_req;
  wire [7:0]  lk_domain;
  reg         lk_ack = 1'b0;
  reg  [31:0] lk_entry = 32'd0;
  reg         gnt_valid = 1'b0;
  reg  [3:0]  gnt_out = 4'd0;
  reg  [1:0]  gnt_vc = 2'd0;
  reg         gnt_discard = 1'b0;
  wire        gnt_empty;
  wire [16*NUM_VC-1:0] req_wait;
  wire [16*NUM_VC-1:0] req_two;
  wire [16*NUM_VC-1:0] req_one;
  wire        req_last;
  wire [71:0] xo_cell;
  wire        rdy_deq;
  wire [1:0]  rdy_deq_vc;
  wire        rdy_drop;
  wire [1:0]  rdy_drop_vc;
  wire        cnt_rx_frame;
  wire        cnt_drop_crc;
  wire        cnt_drop_route;
  wire        cnt_drop_long;
  wire        cnt_drop_nobuf;
  wire        cnt_drop_credit;
  wire        cnt_drop_disabled;
  wire        cnt_discarded;
  wire        cnt_empty;
  wire        rx_idle;
  wire        buf_empty;
  wire        init_busy;

  xbar_port_in dut (
    .clk (clk), .rst_n (rst_n), .slot_phase (slot_phase), .slot_onehot (8'd1 << slot_phase), .test_mode (1'b0),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data), .rx_last (rx_last),
    .rx_half (rx_half), .rx_error (rx_error), .rx_vc (rx_vc), .rx_enable (rx_enable),
    .out_en (out_en), .rx_credit (rx_credit),
    .lk_req (lk_req), .lk_domain (lk_domain), .lk_ack (lk_ack), .lk_entry (lk_entry),
    .gnt_valid (gnt_valid), .gnt_out (gnt_out), .gnt_vc (gnt_vc), .gnt_discard (gnt_discard),
    .gnt_empty (gnt_empty), .req_wait (req_wait), .req_two (req_two), .req_one (req_one),
    .req_last (req_last), .xo_cell (xo_cell),
    .rdy_deq (rdy_deq), .rdy_deq_vc (rdy_deq_vc), .rdy_drop (rdy_drop), .rdy_drop_vc (rdy_drop_vc),
    .cnt_rx_frame (cnt_rx_frame), .cnt_drop_crc (cnt_drop_crc), .cnt_drop_route (cnt_drop_route),
    .cnt_drop_long (cnt_drop_long), .cnt_drop_nobuf (cnt_drop_nobuf), .cnt_drop_credit (cnt_drop_credit),
    .cnt_drop_disabled (cnt_drop_disabled), .cnt_discarded (cnt_discarded), .cnt_empty (cnt_empty),
    .rx_idle (rx_idle), .buf_empty (buf_empty), .init_busy (init_busy)
  );

  always #0.467 clk = ~clk;

  // SLOT COUNTER
  always @(posedge clk) begin
    if (!rst_n)
      slot_phase <= 3'd0;
    else
      slot_phase <= slot_phase + 3'd1;
  end

  // TEST SETTINGS
  int   seed_value;
  int   inject_fault;
  int   errors = 0;
  longint cycle = 0;

  int   p_word_gap;        // percent of cycles without a word inside a frame
  int   p_frame_gap;       // percent of idle cycles between frames
  int   p_short;
  int   p_long;
  int   p_corrupt;
  int   p_error;
  int   p_grant;           // percent of slots in which a new frame is matched
  int   p_discard;
  int   p_switch;          // percent of held cells that turn into discards
  int   p_stray;           // percent of free slots with a grant to an empty queue
  int   p_enable_toggle;
  int   p_outen_toggle;
  int   size_mode;         // 0 mixed, 1 five words, 2 nine words, 3 five or nine, 4 large, 5 bank 0 ends
  bit   obey_credit;
  bit   allow_nobuf;
  bit   expect_all_stored;
  bit   sending = 1'b0;
  int   frame_budget = 0;
  int   next_id = 0;

  bit [31:0] route_table [0:255];

  // MODEL STATE
  Frame  unresolved[$];          // frames from word 0 to their outcome
  Frame  queue_model[QUEUES][$];
  int    rx_count[4];
  int    outstanding[4];
  int    occupancy = 0;          // cells of stored or unresolved frames
  int    outcome_total[7];
  int    discard_total = 0;
  int    empty_total = 0;
  int    max_done = 0;
  int    max_link = 0;
  int    max_snap = 0;
  int    cells_sent = 0;
  int    chains_ahead = 0;         // chain returns made while link writes were queued

  bit [71:0] expect_xo      [longint];
  bit [2:0]  expect_rdy     [longint];   // [2] valid, [1:0] vc, frames leaving
  bit [2:0]  expect_drop    [longint];   // the same for dropped frames
  bit        expect_gempty  [longint];
  bit        expect_discard [longint];
  bit [7:0]  expect_lookup  [longint];

  // sender
  Frame  tx_frame;
  bit    tx_busy = 1'b0;           // tx_frame holds a frame (kept apart from the handle)
  int    tx_word = 0;
  longint end_cycle = -10;         // last word of the previous frame
  int    end_words = 0;
  int    end_phase = 0;
  int    bank0_seen [4][8];        // 9, 10, 17, 18 words by phase, next frame at once
  bit    tx_open = 1'b0;             // frame open at the pins
  int    pending_credit_id = -1;
  Frame  pending_credit_frame;

  // lookups
  longint lookup_due[$];
  bit [7:0] lookup_domain[$];
  longint last_answer = 0;

  // scheduler
  bit    next_valid = 1'b0;
  bit    next_stray = 1'b0;
  int    next_queue = 0;
  bit    next_discard = 1'b0;
  bit    held = 1'b0;
  int    held_queue = 0;
  bit    held_discard = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      $fatal(1, "FAIL: too many errors (seed %0d)", seed_value);
  endtask

  function automatic int pick(input int low, input int high);
    pick = low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    chance = (int'($urandom % 100) < percent);
  endfunction

  // FRAME BUILDER
  function automatic bit [31:0] crc32(input byte unsigned bytes[$], input int first, input int last);
    bit [31:0] value;
    value = 32'hFFFFFFFF;
    for (int i = first; i <= last; i++) begin
      value ^= {24'd0, bytes[i]};
      for (int k = 0; k < 8; k++)
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    crc32 = ~value;
  endfunction

  function automatic Frame build_frame();
    Frame built;
    byte unsigned bytes[$];
    int length;
    int kind;
    bit [31:0] crc_value;
    built = new;
    built.id = next_id++;
    built.vc = 2'(pick(0, NUM_VC - 1));
    kind = pick(0, 99);
    if (kind < p_short) begin
      length = 4 * pick(1, 8);
    end else if (kind < p_short + p_long) begin
      length = chance(40) ? 2152 : 4 * pick(538, 600);
    end else begin
      case (size_mode)
        1: length = 36;
        2: length = chance(50) ? 68 : 72;
        3: length = chance(50) ? 36 : 68;
        4: length = 4 * pick(200, 537);
        // 9, 10, 17 and 18 words, whose last word goes to bank 0
        5: length = 4 * (chance(50) ? pick(17, 20) : pick(33, 36));
        default: begin
          if (chance(60))
            length = 4 * pick(9, 24);
          else if (chance(65))
            length = 4 * pick(25, 128);
          else if (chance(90))
            length = 4 * pick(129, 536);
          else
            length = 2148;
        end
      endcase
    end
    for (int i = 0; i < length; i++)
      bytes.push_back(8'($urandom));
    if (length >= 36) begin
      crc_value = crc32(bytes, 4, length - 9);
      for (int i = 0; i < 4; i++)
        bytes[length - 8 + i] = crc_value[8*i +: 8];
    end
    built.corrupt = 1'b0;
    if (length >= 36 && chance(p_corrupt)) begin
      int position = pick(4, length - 5);
      bytes[position] = bytes[position] ^ 8'(1 << pick(0, 7));
      built.corrupt = 1'b1;
    end
    built.nwords = (length + 7) / 8;
    built.half = (length % 8) == 4;
    built.words = new[built.nwords];
    built.errors = new[built.nwords];
    built.any_error = 1'b0;
    for (int w = 0; w < built.nwords; w++) begin : pack
      bit [63:0] word;
      word = 64'($urandom) << 32 | 64'($urandom);
      for (int b = 0; b < 8; b++)
        if (8*w + b < length)
          word[63 - 8*b -: 8] = bytes[8*w + b];
      built.words[w] = word;
      built.errors[w] = 1'b0;
    end
    built.domain = built.words[0][23:16];
    if (chance(p_error)) begin
      built.errors[pick(0, built.nwords - 1)] = 1'b1;
      built.any_error = 1'b1;
    end
    built.cells = (built.nwords + 7) / 8;
    built.next_cell = 0;
    built.credit_state = -1;
    built.peak_use = 0;
    build_frame = built;
  endfunction

  function automatic int expected_outcome(input Frame f);
    bit [31:0] entry;
    entry = route_table[f.domain];
    if (f.credit_state == 1)
      return CREDIT;
    if (f.nwords < 5)
      return CRC;
    if (!entry[31] || int'(entry[5:4]) >= NUM_VC)
      return ROUTE;
    if (!f.out_en_snap[entry[3:0]])
      return DISABLED;
    if (f.nwords > 269 || (f.nwords == 269 && !f.half))
      return LONG;
    if (f.any_error || f.corrupt)
      return CRC;
    return STORED;
  endfunction

  function automatic bit [71:0] cell_word(input Frame f, input int cell_index, input int k, input int queue);
    int w;
    bit [71:0] word;
    w = 8 * cell_index + k;
    word = 72'd0;
    if (w < f.nwords && k < 8) begin
      word[63:0] = f.words[w];
      word[64] = 1'b1;
      word[65] = (w == 0);
      word[66] = (w == f.nwords - 1);
      word[67] = (w == f.nwords - 1) && f.half;
      word[68] = (k == 7) || (w == f.nwords - 1);
      word[70:69] = 2'(queue % NUM_VC);
    end
    cell_word = word;
  endfunction

  // MODEL REQUEST BITS
  task automatic check_requests();
    bit model_last;
    model_last = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      int waiting;
      bit one;
      waiting = 0;
      foreach (queue_model[q][i])
        if (queue_model[q][i].next_cell == 0)
          waiting++;
      one = (queue_model[q].size() > 0) && (queue_model[q][0].next_cell == 0) && (queue_model[q][0].cells == 1);
      if (queue_model[q].size() > 0 && queue_model[q][0].next_cell > 0)
        model_last = (queue_model[q][0].cells - queue_model[q][0].next_cell == 1);
      if (req_wait[q] != (waiting >= 1) || req_two[q] != (waiting >= 2) || req_one[q] != one)
        fail($sformatf("queue %0d request bits w%0d t%0d o%0d, model waiting %0d one %0d",
                       q, req_wait[q], req_two[q], req_one[q], waiting, one));
    end
    if (req_last != model_last)
      fail($sformatf("req_last %0d, model %0d", req_last, model_last));
  endtask

  // SCHEDULER
  // Runs at the capture edge (end of phase 7). The grant driven now was
  // matched at the previous capture; the request bits seen now tell whether
  // its cell is the last of the frame.
  task automatic schedule();
    bit started_queue [QUEUES];
    int candidates[$];
    for (int q = 0; q < QUEUES; q++)
      started_queue[q] = 1'b0;

    gnt_valid <= next_valid;
    gnt_out <= 4'(next_queue / NUM_VC);
    gnt_vc <= 2'(next_queue % NUM_VC);
    gnt_discard <= next_discard;

    if (next_valid && next_stray) begin
      expect_gempty[cycle + 4] = 1'b1;
    end else if (next_valid) begin
      Frame granted;
      bit last_cell;
      granted = queue_model[next_queue][0];
      last_cell = (granted.next_cell == granted.cells - 1);
      if (granted.next_cell == 0) begin
        started_queue[next_queue] = 1'b1;
        if (req_one[next_queue] != (granted.cells == 1))
          fail("req_one does not tell the first cell's lastness");
      end else if (req_last != last_cell) begin
        fail("req_last does not tell the cell's lastness");
      end
      if (!next_discard) begin
        for (int k = 0; k < 8; k++) begin
          bit [71:0] word;
          word = cell_word(granted, granted.next_cell, k, next_queue);
          if (inject_fault != 0 && k == 1 && granted.id == 3)
            word[5] = ~word[5];
          expect_xo[cycle + 6 + k] = word;
        end
        cells_sent++;
      end
      if (last_cell) begin
        expect_rdy[cycle + 5] = {1'b1, granted.vc};
        if (next_discard) begin
          expect_discard[cycle + 5] = 1'b1;
          discard_total++;
        end
        void'(queue_model[next_queue].pop_front());
      end
      granted.next_cell++;
      occupancy--;
      held = !last_cell;
      held_queue = next_queue;
      held_discard = next_discard;
    end

    // match for the next slot
    next_valid = 1'b0;
    next_stray = 1'b0;
    if (held) begin
      next_valid = 1'b1;
      next_queue = held_queue;
      next_discard = held_discard | chance(p_switch);
      held_discard = next_discard;
    end else if (!init_busy) begin
      for (int q = 0; q < QUEUES; q++)
        if (req_wait[q] && (!started_queue[q] || req_two[q]))
          candidates.push_back(q);
      if (candidates.size() > 0 && chance(p_grant)) begin
        next_valid = 1'b1;
        next_queue = candidates[pick(0, candidates.size() - 1)];
        next_discard = chance(p_discard);
      end else if (chance(p_stray)) begin
        int q;
        bit target_busy;
        q = pick(0, QUEUES - 1);
        target_busy = (queue_model[q].size() != 0);
        foreach (unresolved[i]) begin
          bit [31:0] entry;
          entry = route_table[unresolved[i].domain];
          if (int'(entry[3:0]) * NUM_VC + int'(entry[5:4]) == q)
            target_busy = 1'b1;
        end
        if (!target_busy) begin
          next_valid = 1'b1;
          next_stray = 1'b1;
          next_queue = q;
          next_discard = chance(50);
          empty_total++;
        end
      end
    end
  endtask

  // OUTCOMES
  task automatic check_outcomes();
    int pulses;
    int outcome;
    Frame done_frame;
    pulses = cnt_rx_frame + cnt_drop_credit + cnt_drop_route + cnt_drop_disabled +
             cnt_drop_long + cnt_drop_crc + cnt_drop_nobuf;
    if (pulses > 1)
      fail("more than one outcome pulse");
    if (pulses == 0)
      return;
    outcome = cnt_rx_frame ? STORED : cnt_drop_credit ? CREDIT : cnt_drop_route ? ROUTE :
              cnt_drop_disabled ? DISABLED : cnt_drop_long ? LONG : cnt_drop_crc ? CRC : NOBUF;
    if (unresolved.size() == 0) begin
      fail("outcome pulse without a frame");
      return;
    end
    done_frame = unresolved.pop_front();
    outcome_total[outcome]++;
    if (outcome == NOBUF && expected_outcome(done_frame) == STORED) begin
      if (!allow_nobuf)
        fail($sformatf("frame %0d dropped for no buffer", done_frame.id));
      else if (done_frame.peak_use < 256 - 16)
        fail($sformatf("frame %0d dropped for no buffer at %0d cells in use", done_frame.id, done_frame.peak_use));
    end else if (outcome != expected_outcome(done_frame)) begin
      fail($sformatf("frame %0d outcome %0d, expected %0d (words %0d)", done_frame.id, outcome, expected_outcome(done_frame), done_frame.nwords));
    end
    if (expect_all_stored && outcome != STORED)
      fail($sformatf("frame %0d not stored in the throughput run", done_frame.id));
    if (done_frame.credit_state == 0)
      occupancy -= done_frame.cells;
    if (outcome == STORED) begin
      bit [31:0] entry;
      entry = route_table[done_frame.domain];
      done_frame.queue = int'(entry[3:0]) * NUM_VC + int'(entry[5:4]);
      queue_model[done_frame.queue].push_back(done_frame);
      occupancy += done_frame.cells;
    end else if (outcome != CREDIT) begin
      expect_drop[cycle] = {1'b1, done_frame.vc};
    end
  endtask

  // RESET
  task automatic model_reset();
    unresolved.delete();
    for (int q = 0; q < QUEUES; q++)
      queue_model[q].delete();
    for (int v = 0; v < 4; v++) begin
      rx_count[v] = 0;
      outstanding[v] = 0;
    end
    occupancy = 0;
    expect_xo.delete();
    expect_rdy.delete();
    expect_drop.delete();
    expect_gempty.delete();
    expect_discard.delete();
    expect_lookup.delete();
    lookup_due.delete();
    lookup_domain.delete();
    tx_open = 1'b0;
    tx_busy = 1'b0;
    pending_credit_id = -1;
    next_valid = 1'b0;
    held = 1'b0;
    rx_valid <= 1'b0;
    lk_ack <= 1'b0;
    gnt_valid <= 1'b0;
  endtask

  // CYCLE
  bit ready_expected = 1'b0;
  bit need_frame;
  Frame new_frame;
  bit init_seen = 1'b0;
  int init_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      init_cycles = 0;
      ready_expected = 1'b0;
    end else begin
      bit accepted;
      bit [71:0] want_xo;
      bit [2:0] want_rdy;
      bit [2:0] want_drop;

      // initialization length and ready
      if (init_busy) begin
        init_cycles++;
        if (rx_ready)
          fail("rx_ready high during initialization");
      end else if (init_cycles != 0) begin
        if (init_cycles != 256)
          fail($sformatf("initialization took %0d cycles", init_cycles));
        init_cycles = 0;
      end

      if (slot_phase == 3'd7)
        check_requests();

      // cell output
      want_xo = expect_xo.exists(cycle) ? expect_xo[cycle] : 72'd0;
      if (xo_cell !== want_xo)
        fail($sformatf("xo_cell %h, expected %h (phase %0d)", xo_cell, want_xo, slot_phase));
      expect_xo.delete(cycle);

      if (gnt_empty !== expect_gempty.exists(cycle) || cnt_empty !== gnt_empty)
        fail("gnt_empty or cnt_empty wrong");
      expect_gempty.delete(cycle);
      if (cnt_discarded !== expect_discard.exists(cycle))
        fail("cnt_discarded wrong");
      expect_discard.delete(cycle);

      // lookups
      if (lk_req) begin
        longint due;
        if (!expect_lookup.exists(cycle))
          fail("unexpected lookup");
        else if (lk_domain != expect_lookup[cycle])
          fail("lookup domain wrong");
        due = cycle + pick(3, 6);
        if (due <= last_answer)
          due = last_answer + 1;
        last_answer = due;
        lookup_due.push_back(due);
        lookup_domain.push_back(lk_domain);
      end else if (expect_lookup.exists(cycle)) begin
        fail("missing lookup");
      end
      expect_lookup.delete(cycle);

      check_outcomes();

      want_rdy = expect_rdy.exists(cycle) ? expect_rdy[cycle] : 3'd0;
      if (rdy_deq !== want_rdy[2] || (rdy_deq && rdy_deq_vc !== want_rdy[1:0]))
        fail($sformatf("rdy_deq %0d vc %0d, expected %0d vc %0d", rdy_deq, rdy_deq_vc, want_rdy[2], want_rdy[1:0]));
      expect_rdy.delete(cycle);
      want_drop = expect_drop.exists(cycle) ? expect_drop[cycle] : 3'd0;
      if (rdy_drop !== want_drop[2] || (rdy_drop && rdy_drop_vc !== want_drop[1:0]))
        fail($sformatf("rdy_drop %0d vc %0d, expected %0d vc %0d", rdy_drop, rdy_drop_vc, want_drop[2], want_drop[1:0]));
      expect_drop.delete(cycle);
      if (rdy_drop) begin
        rx_count[rdy_drop_vc]--;
        outstanding[rdy_drop_vc]--;
      end
      if (rdy_deq) begin
        rx_count[rdy_deq_vc]--;
        outstanding[rdy_deq_vc]--;
      end

      // credit check made on word 0 in the cycle after it was accepted
      if (pending_credit_id >= 0) begin
        pending_credit_frame.out_en_snap = out_en;
        if (int'(pending_credit_frame.vc) < NUM_VC &&
            rx_count[pending_credit_frame.vc] < int'(rx_credit[8*pending_credit_frame.vc +: 8])) begin
          pending_credit_frame.credit_state = 0;
          rx_count[pending_credit_frame.vc]++;
          occupancy += pending_credit_frame.cells;
        end else begin
          pending_credit_frame.credit_state = 1;
        end
        pending_credit_id = -1;
      end
      foreach (unresolved[i])
        if (unresolved[i].peak_use < occupancy)
          unresolved[i].peak_use = occupancy;

      // internal limits
      // A dequeue read or a free pop must not meet a link write still queued
      // for the same entry, and no pop may be in flight when the free top is
      // linked to.
      for (int i = 0; i < int'(dut.u_link_writes.used); i++) begin
        bit [7:0] waiting_entry;
        waiting_entry = dut.u_link_writes.slots[(int'(dut.u_link_writes.read_ptr) + i) % 4][23:16];
        if (dut.deq_read && waiting_entry == dut.s_cell)
          fail($sformatf("dequeue read of cell %0d before its link write", waiting_entry));
        if (dut.pop_go && waiting_entry == dut.free_top)
          fail($sformatf("free pop of cell %0d before its link write", waiting_entry));
      end
      if (dut.chain_go && !dut.link_empty)
        chains_ahead++;
      if (dut.pop_wait && (dut.commit || dut.chain_go))
        fail("free push or chain return with a pop in flight");
      if (dut.u_link_writes.push && dut.u_link_writes.full && !dut.u_link_writes.pop)
        fail("link write queue overflow");
      if (dut.u_done.push && dut.u_done.full && !dut.u_done.pop)
        fail("frame end queue overflow");
      if (dut.u_snap.push && dut.u_snap.full && !dut.u_snap.pop)
        fail("lookup queue overflow");
      if (dut.u_route.push && dut.u_route.full && !dut.u_route.pop)
        fail("route answer queue overflow");
      if (dut.nobuf_now && dut.free_count > 9'd2)
        fail($sformatf("no buffer with %0d cells on the free list", dut.free_count));
      if (int'(dut.u_done.count) > max_done)
        max_done = int'(dut.u_done.count);
      if (int'(dut.u_link_writes.count) > max_link)
        max_link = int'(dut.u_link_writes.count);
      if (int'(dut.u_snap.count) > max_snap)
        max_snap = int'(dut.u_snap.count);

      // scheduler
      if (slot_phase == 3'd7)
        schedule();
      else
        gnt_valid <= 1'b0;

      // receive handshake
      accepted = rx_valid && rx_ready;
      if (rx_ready !== ready_expected)
        fail($sformatf("rx_ready %0d, expected %0d", rx_ready, ready_expected));
      if (accepted) begin
        if (tx_word == 0) begin
          unresolved.push_back(tx_frame);
          pending_credit_id = tx_frame.id;
          pending_credit_frame = tx_frame;
          if (obey_credit)
            outstanding[tx_frame.vc]++;
          if (end_cycle == cycle - 1) begin
            case (end_words)
              9: bank0_seen[0][end_phase]++;
              10: bank0_seen[1][end_phase]++;
              17: bank0_seen[2][end_phase]++;
              18: bank0_seen[3][end_phase]++;
              default: ;
            endcase
          end
        end
        if (tx_word == 4)
          expect_lookup[cycle + 2] = tx_frame.domain;
        if (tx_word == tx_frame.nwords - 1) begin
          end_cycle = cycle;
          end_words = tx_frame.nwords;
          end_phase = int'(slot_phase);
        end
        tx_word++;
        tx_open = (tx_word < tx_frame.nwords);
      end else if (tx_open && !rx_ready) begin
        fail("rx_ready fell inside a frame");
      end

      // next word
      if (tx_busy && tx_word == tx_frame.nwords)
        tx_busy = 1'b0;
      need_frame = !tx_busy && sending && (frame_budget > 0);
      if (need_frame && chance(100 - p_frame_gap)) begin
        new_frame = build_frame();
        if (!obey_credit || outstanding[new_frame.vc] < int'(rx_credit[8*new_frame.vc +: 8])) begin
          tx_frame = new_frame;
          tx_busy = 1'b1;
          tx_word = 0;
          frame_budget--;
        end else begin
          next_id--;
        end
      end
      if (tx_busy && (tx_word == 0 || !chance(p_word_gap))) begin
        rx_valid <= 1'b1;
        rx_data <= tx_frame.words[tx_word];
        rx_last <= (tx_word == tx_frame.nwords - 1);
        rx_half <= (tx_word == tx_frame.nwords - 1) && tx_frame.half;
        rx_error <= tx_frame.errors[tx_word];
        rx_vc <= tx_frame.vc;
      end else begin
        rx_valid <= 1'b0;
        rx_data <= 64'($urandom);
        rx_last <= 1'($urandom);
      end

      // enable
      ready_expected = !init_busy && (rx_enable || tx_open);
      if (chance(p_enable_toggle))
        rx_enable <= ~rx_enable;
      if (chance(p_outen_toggle))
        out_en <= out_en ^ (16'd1 << pick(0, 15));

      // lookup answers
      if (lookup_due.size() > 0 && lookup_due[0] == cycle + 1) begin
        lk_ack <= 1'b1;
        lk_entry <= route_table[lookup_domain[0]];
        void'(lookup_due.pop_front());
        void'(lookup_domain.pop_front());
      end else begin
        lk_ack <= 1'b0;
        lk_entry <= $urandom;
      end
    end
  end

  // PHASES
  task automatic defaults();
    p_word_gap = 10;
    p_frame_gap = 30;
    p_short = 0;
    p_long = 0;
    p_corrupt = 0;
    p_error = 0;
    p_grant = 90;
    p_discard = 0;
    p_switch = 0;
    p_stray = 0;
    p_enable_toggle = 0;
    p_outen_toggle = 0;
    size_mode = 0;
    obey_credit = 1'b1;
    allow_nobuf = 1'b0;
    expect_all_stored = 1'b0;
    rx_enable = 1'b1;
  endtask

  task automatic fill_routes(input int percent_valid);
    for (int d = 0; d < 256; d++) begin
      bit [31:0] entry;
      entry = 32'($urandom);
      entry[31] = chance(percent_valid);
      entry[5:4] = 2'(pick(0, NUM_VC - 1));
      route_table[d] = entry;
    end
  endtask

  task automatic set_credits(input int c0, input int c1, input int c2, input int c3);
    rx_credit = {8'(c3), 8'(c2), 8'(c1), 8'(c0)};
  endtask

  task automatic run_phase(input string name, input int frames);
    longint start;
    longint quiet;
    $display("phase %s: %0d frames", name, frames);
    frame_budget = frames;
    sending = 1'b1;
    start = cycle;
    while (frame_budget > 0 || tx_busy) begin
      @(posedge clk);
      if (cycle - start > 64'd4000000) begin
        fail("phase did not finish");
        break;
      end
    end
    sending = 1'b0;
    // drain with grants on
    rx_enable <= 1'b1;
    p_grant = 100;
    p_enable_toggle = 0;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      if (unresolved.size() == 0 && !held && !next_valid && lookup_due.size() == 0) begin
        bit queues_empty;
        queues_empty = 1'b1;
        for (int q = 0; q < QUEUES; q++)
          if (queue_model[q].size() != 0)
            queues_empty = 1'b0;
        quiet = queues_empty ? quiet + 1 : 0;
      end else begin
        quiet = 0;
      end
      if (cycle - start > 64'd4000000) begin
        fail("drain did not finish");
        break;
      end
    end
    if (!buf_empty || !rx_idle)
      fail($sformatf("port not empty after %s (buf_empty %0d rx_idle %0d)", name, buf_empty, rx_idle));
    if (dut.free_count != 9'd256 - 9'(dut.alloc_count))
      fail("cells missing from the free list");
  endtask

  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    model_reset();
    rst_n = 1'b1;
    @(posedge clk);
    while (init_busy)
      @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("inject=%d", inject_fault))
      inject_fault = 0;
    void'($urandom(seed_value));
    defaults();
    fill_routes(100);
    set_credits(2, 2, 2, 1);
    model_reset();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    while (init_busy)
      @(posedge clk);

    defaults();
    fill_routes(100);
    run_phase("basic", 400);

    defaults();
    fill_routes(85);
    p_short = 8;
    p_long = 4;
    p_corrupt = 8;
    p_error = 5;
    p_outen_toggle = 5;
    p_stray = 10;
    out_en = 16'hF7FF;
    run_phase("drops", 600);

    defaults();
    fill_routes(100);
    out_en = 16'hFFFF;
    p_discard = 30;
    p_switch = 3;
    p_stray = 20;
    p_enable_toggle = 2;
    run_phase("discard", 500);

    defaults();
    obey_credit = 1'b0;
    set_credits(3, 1, 2, 1);
    p_frame_gap = 10;
    p_grant = 40;
    size_mode = 1;
    run_phase("credit", 400);

    defaults();
    obey_credit = 1'b0;
    set_credits(255, 255, 255, 255);
    p_word_gap = 0;
    p_frame_gap = 0;
    p_grant = 100;
    size_mode = 1;
    expect_all_stored = 1'b1;
    run_phase("throughput 36-byte", 600);

    defaults();
    obey_credit = 1'b0;
    set_credits(255, 255, 255, 255);
    p_word_gap = 0;
    p_frame_gap = 0;
    p_grant = 100;
    size_mode = 2;
    expect_all_stored = 1'b1;
    run_phase("throughput 68/72-byte", 200);

    defaults();
    obey_credit = 1'b0;
    set_credits(255, 255, 255, 255);
    p_word_gap = 0;
    p_frame_gap = 0;
    p_grant = 100;
    size_mode = 3;
    expect_all_stored = 1'b1;
    run_phase("throughput mixed", 300);

    // dropped two-cell frames back to back
    defaults();
    obey_credit = 1'b0;
    set_credits(255, 255, 255, 255);
    p_word_gap = 0;
    p_frame_gap = 0;
    p_grant = 100;
    p_corrupt = 50;
    size_mode = 2;
    run_phase("chain returns", 200);

    // runts and 5-word frames back to back at one word a cycle
    defaults();
    obey_credit = 1'b0;
    set_credits(255, 255, 255, 255);
    p_word_gap = 0;
    p_frame_gap = 0;
    p_grant = 100;
    p_short = 50;
    size_mode = 1;
    run_phase("runts", 600);

    // frames whose last word is staged for bank 0, each followed at once by
    // the next word 0, at every slot phase; runs are short enough for the
    // buffer to hold what one cell a slot cannot drain
    for (int run = 0; run < 5; run++) begin
      defaults();
      obey_credit = 1'b0;
      set_credits(255, 255, 255, 255);
      p_word_gap = 0;
      p_frame_gap = 0;
      p_grant = 100;
      size_mode = 5;
      expect_all_stored = 1'b1;
      run_phase("bank 0 ends", 150);
    end
    for (int n = 0; n < 4; n++)
      for (int ph = 0; ph < 8; ph++)
        if (bank0_seen[n][ph] == 0)
          fail($sformatf("no %0d-word frame ending in phase %0d followed at once by the next",
                         n < 2 ? 9 + n : 15 + n, ph));

    defaults();
    obey_credit = 1'b0;
    set_credits(255, 255, 255, 255);
    p_word_gap = 0;
    p_frame_gap = 0;
    p_grant = 0;
    p_corrupt = 5;
    size_mode = 4;
    allow_nobuf = 1'b1;
    run_phase("exhaustion", 120);

    defaults();
    obey_credit = 1'b0;
    set_credits(255, 255, 255, 255);
    p_word_gap = 0;
    p_frame_gap = 0;
    p_grant = 0;
    p_short = 10;
    size_mode = 3;
    allow_nobuf = 1'b1;
    run_phase("exhaustion small", 400);

    // reset with frames in flight and queued
    defaults();
    set_credits(2, 2, 2, 1);
    p_grant = 30;
    frame_budget = 400;
    sending = 1'b1;
    repeat (700 + pick(0, 7)) @(posedge clk);
    sending = 1'b0;
    pulse_reset();
    defaults();
    fill_routes(90);
    p_short = 5;
    p_long = 3;
    p_corrupt = 5;
    p_discard = 10;
    p_stray = 5;
    run_phase("after reset", 400);

    $display("outcomes: stored %0d credit %0d route %0d disabled %0d long %0d crc %0d nobuf %0d",
             outcome_total[STORED], outcome_total[CREDIT], outcome_total[ROUTE], outcome_total[DISABLED],
             outcome_total[LONG], outcome_total[CRC], outcome_total[NOBUF]);
    $display("cells sent %0d, discarded frames %0d, empty grants %0d", cells_sent, discard_total, empty_total);
    $display("deepest queues: frame end %0d, link writes %0d, lookups %0d", max_done, max_link, max_snap);
    $display("chain returns ahead of queued link writes %0d", chains_ahead);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors (seed %0d)", errors, seed_value);
    $display("PASS (seed %0d)", seed_value);
    $finish;
  end

endmodule
