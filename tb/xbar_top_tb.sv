`timescale 1ns/1ps
`include "xbar_model.sv"

module xbar_top_tb;
  import xbar_model_pkg::*;
  `include "xbar_params.vh"

  localparam int P = 16;

  // run modes of the frame generators
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIN = 2;
  localparam int GEN_SMALL = 3;
  localparam int GEN_MIXED = 4;

  // modes of tx_ready
  localparam int TX_LOW = 0;
  localparam int TX_HIGH = 1;
  localparam int TX_RANDOM = 2;

  // register map
  localparam bit [15:0] TOP_ID = 16'h5000;
  localparam bit [15:0] TOP_STATUS = 16'h5001;
  localparam bit [15:0] TOP_SCRATCH = 16'h5002;

  // minimum reset lengths
  localparam real CORE_RESET_MIN_NS = 17.0;
  localparam real REG_RESET_MIN_NS = 17.0;
  localparam int RESET_TO_QUIET = 6;

  localparam int INIT_CYCLES = 256;

  // how far an R_RDY request may lead the last word of its frame on tx, or trail the frame's lookup
  localparam int LR_SENT_WINDOW = 64;
  localparam int LR_DROP_WINDOW = 32;
  localparam int REG_ACCESS_MAX = 40;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  // PORT SIGNALS, PORT 0 IN THE LOW BITS
  logic [P-1:0] rx_valid;
  logic [P-1:0] rx_ready;
  logic [64*P-1:0] rx_data;
  logic [P-1:0] rx_last;
  logic [P-1:0] rx_half;
  logic [P-1:0] rx_error;
  logic [2*P-1:0] rx_vc;
  logic [P-1:0] tx_valid;
  logic [P-1:0] tx_ready;
  logic [64*P-1:0] tx_data;
  logic [P-1:0] tx_last;
  logic [P-1:0] tx_half;
  logic [2*P-1:0] tx_vc;
  logic [P-1:0] rdy_out_valid;
  logic [P-1:0] rdy_out_ready;
  logic [2*P-1:0] rdy_out_vc;
  logic [P-1:0] rdy_in_valid;
  logic [P-1:0] rdy_in_ready;
  logic [2*P-1:0] rdy_in_vc;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic scan_en;
  logic test_mode;
  logic [48:0] scan_in;
  logic [48:0] scan_out;

  xbar_top dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .mac_rx_valid      (rx_valid[11:0]),
    .mac_rx_ready      (rx_ready[11:0]),
    .mac_rx_data       (rx_data[767:0]),
    .mac_rx_last       (rx_last[11:0]),
    .mac_rx_half       (rx_half[11:0]),
    .mac_rx_error      (rx_error[11:0]),
    .mac_rx_vc         (rx_vc[23:0]),
    .mac_tx_valid      (tx_valid[11:0]),
    .mac_tx_ready      (tx_ready[11:0]),
    .mac_tx_data       (tx_data[767:0]),
    .mac_tx_last       (tx_last[11:0]),
    .mac_tx_half       (tx_half[11:0]),
    .mac_tx_vc         (tx_vc[23:0]),
    .mac_rdy_out_valid (rdy_out_valid[11:0]),
    .mac_rdy_out_ready (rdy_out_ready[11:0]),
    .mac_rdy_out_vc    (rdy_out_vc[23:0]),
    .mac_rdy_in_valid  (rdy_in_valid[11:0]),
    .mac_rdy_in_ready  (rdy_in_ready[11:0]),
    .mac_rdy_in_vc     (rdy_in_vc[23:0]),
    .fab_rx_valid      (rx_valid[15:12]),
    .fab_rx_ready      (rx_ready[15:12]),
    .fab_rx_data       (rx_data[1023:768]),
    .fab_rx_last       (rx_last[15:12]),
    .fab_rx_half       (rx_half[15:12]),
    .fab_rx_error      (rx_error[15:12]),
    .fab_rx_vc         (rx_vc[31:24]),
    .fab_tx_valid      (tx_valid[15:12]),
    .fab_tx_ready      (tx_ready[15:12]),
    .fab_tx_data       (tx_data[1023:768]),
    .fab_tx_last       (tx_last[15:12]),
    .fab_tx_half       (tx_half[15:12]),
    .fab_tx_vc         (tx_vc[31:24]),
    .fab_rdy_out_valid (rdy_out_valid[15:12]),
    .fab_rdy_out_ready (rdy_out_ready[15:12]),
    .fab_rdy_out_vc    (rdy_out_vc[31:24]),
    .fab_rdy_in_valid  (rdy_in_valid[15:12]),
    .fab_rdy_in_ready  (rdy_in_ready[15:12]),
    .fab_rdy_in_vc     (rdy_in_vc[31:24]),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // BENCH STATE
  xbar_model model;
  string test_name;
  longint cycle;
  longint reg_cycle;
  longint core_assert_cycle;
  realtime core_assert_time;
  realtime core_release_time;
  longint core_release_cycle;
  longint core_ready_cycle;
  bit core_in_reset;
  bit reg_in_reset;
  bit judging;
  bit reg_abort;
  realtime reg_ack_time;
  int unsigned next_id;
  int unsigned rng_state;

  // receive MACs
  xbar_frame rx_q[P][$];
  xbar_frame rx_cur[P];
  int rx_word[P];
  int rx_rate[P];                     // words per 1024 cycles
  int rx_pace[P];
  int rx_gap[P];
  int rx_gap_left[P];
  bit rx_mac_on[P];
  int rx_frames_sent[P];
  int rx_held_back[P];                // cycles a frame was due but the MAC could not start it
  longint rx_start_cycle[P];
  longint rx_end_cycle[P];
  longint enable_stable_cycle[P];

  // frame generators
  int gen_mode[P];
  int gen_count[P];
  bit [P-1:0] gen_dests[P];
  int gen_last_dest[P];
  int gen_domain_base;

  // transmit MACs
  bit [63:0] tx_words[P][$];
  int tx_frame_vc[P];
  int tx_ready_mode[P];
  int tx_stall_percent[P];
  xbar_frame tx_frame_ref[P];
  int tx_frames_seen[P];
  longint tx_payload[P];
  longint win_start;
  longint win_end;
  bit tx_record[P];
  longint tx_cell_cycle[P][$];
  longint tx_word_cycle[P][$];

  // frames in the order they left, while turns are watched
  typedef struct {
    int out_port;
    int in_port;
    int vc;
  } departure_t;
  departure_t departures[$];
  bit turns_on;

  // R_RDY returned by the transmit partners
  typedef struct {
    longint at;
    int vc;
    bit surplus;
  } rdy_item_t;
  rdy_item_t rdy_due[P][$];
  int rdy_delay[P];
  bit rdy_hold[P];
  int rdy_out_stall_percent[P];
  longint rdy_out_last[P];            // last R_RDY request taken

  // link resets as the bench knows them: written, and surely under way
  bit lr_active[P];
  longint lr_sure_cycle[P];
  longint lr_asked_cycle[P];          // write request raised
  longint lr_taken_cycle[P];          // write answered, the latest start
  longint lr_held_end[P];             // last word on tx of a frame the port may have been sending at the start
  longint lr_inbound_end[P];          // last word received of a frame another input was sending to the port
  int     lr_inbound_src[P];          // that input, -1 for none
  int     lr_logging;                 // link resets whose events are still being logged

  // Events logged around link resets. An R_RDY request that the frames sent on other outputs
  // and the frames dropped at their checks cannot account for is taken as a discarded frame's.
  typedef struct {
    longint at;
    int port;
    int vc;
  } stamp_t;
  typedef struct {
    longint opens;
    longint closes;
    int vc;
  } window_t;
  stamp_t rdy_taken_log[$];           // R_RDY request taken: input and VC
  stamp_t sent_log[$];                // last word on tx: input and rx_vc of the frame
  stamp_t dropped_log[$];             // frame dropped at its checks: input, rx_vc, lookup cycle

  // EMPTY_GRANTS as first read after a reset, which traffic must leave unchanged
  bit [31:0] empty_base[P];
  bit empty_known[P];

  // figures
  real payload_gbps;
  int credit_loop_cycles;

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic void fail(string msg);
    model.fail(msg);
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    #(0.1ns);
    forever begin
      #(period_ns * 0.5ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(0.3ns);
    forever begin
      #(2.0ns);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  // CORE SIDE, ONE STEP A CYCLE
  // Inputs change on the falling edge, and outputs are read there, where they hold the
  // values that the next rising edge sees.
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    if (cycle >= core_assert_cycle + 8)
      judging = 1;
    if (judging)
      check_quiet_outputs();
    if (judging)
      check_port_rules();
    if (judging && !core_in_reset) begin
      for (int p = 0; p < P; p++) begin
        step_rx(p);
        step_tx(p);
        step_rdy_out(p);
        step_rdy_in(p);
      end
    end
  end

  // During reset and initialization every handshake output is low, from the sixth clk_core
  // edge after the pin falls.
  function automatic void check_quiet_outputs();
    bit quiet;
    quiet = (core_in_reset && $realtime > core_assert_time + (RESET_TO_QUIET - 0.25) * period_ns * 1ns) ||
            (!core_in_reset && cycle < core_release_cycle + INIT_CYCLES);
    if (!quiet)
      return;
    if (rx_ready != 0 || tx_valid != 0 || rdy_out_valid != 0 || rdy_in_ready != 0)
      fail($sformatf("handshake outputs not low in reset or initialization: rx_ready %h tx_valid %h rdy_out_valid %h rdy_in_ready %h",
                     rx_ready, tx_valid, rdy_out_valid, rdy_in_ready));
  endfunction

  // rdy_in_ready is high out of reset and initialization, also while a port is disabled or in
  // link reset. In a link reset that is surely under way tx_valid and rdy_out_valid are low.
  function automatic void check_port_rules();
    if (core_in_reset || cycle < core_ready_cycle)
      return;
    if (rdy_in_ready != {P{1'b1}})
      fail($sformatf("rdy_in_ready reads %h out of reset and initialization", rdy_in_ready));
    for (int p = 0; p < P; p++) begin
      if (!lr_active[p] || cycle < lr_sure_cycle[p])
        continue;
      if (tx_valid[p])
        fail($sformatf("tx_valid of port %0d is high in its link reset", p));
      if (rdy_out_valid[p])
        fail($sformatf("rdy_out_valid of port %0d is high in its link reset", p));
    end
  endfunction

  function automatic bit port_steady(int p);
    return !core_in_reset && cycle >= core_release_cycle + INIT_CYCLES + 40 && !model.enable_unsure(p) &&
           !model.link_reset[p] && cycle > enable_stable_cycle[p] + 8;
  endfunction

  // RECEIVE MAC
  function automatic void step_rx(int p);
    bit ready;
    bit send;
    int gap;
    xbar_frame f;
    ready = rx_ready[p];
    gap = 0;

    // rx_ready stays high inside a frame and while the port is enabled
    if (!core_in_reset && rx_cur[p] != null && rx_word[p] > 0 && !ready)
      fail($sformatf("rx_ready of port %0d fell inside a frame", p));
    if (port_steady(p) && model.port_en[p] && !ready)
      fail($sformatf("rx_ready of enabled port %0d is low", p));
    if (port_steady(p) && !model.port_en[p] && rx_cur[p] == null && cycle > rx_end_cycle[p] + 4 && ready)
      fail($sformatf("rx_ready of disabled port %0d is high, %0d cycles after its enable was written", p,
                     cycle - enable_stable_cycle[p]));

    if (rx_cur[p] == null) begin
      rx_valid[p] = 1'b0;
      rx_last[p] = 1'b0;
      if (rx_q[p].size() > 0)
        gap = rx_q[p][0].gap_before;
      if (rx_gap_left[p] > 0) begin
        rx_gap_left[p]--;
      end else if (rx_mac_on[p] && gap > 0) begin
        rx_q[p][0].gap_before--;
      end else if (rx_mac_on[p] && ready) begin
        if (rx_q[p].size() == 0 && gen_mode[p] != GEN_OFF)
          gen_next(p);
        if (rx_q[p].size() > 0 && (rx_q[p][0].force_send || model.partner_may_send(p, rx_q[p][0].rx_vc))) begin
          rx_cur[p] = rx_q[p].pop_front();
          rx_word[p] = 0;
          rx_pace[p] = 1024;
        end else if (rx_q[p].size() > 0) begin
          rx_held_back[p]++;
        end
      end else if (rx_mac_on[p] && rx_q[p].size() > 0) begin
        rx_held_back[p]++;
      end
    end
    if (rx_cur[p] == null)
      return;

    f = rx_cur[p];
    if (rx_valid[p] && !ready) begin
      send = 1;
    end else begin
      if (rx_word[p] > 0)
        rx_pace[p] += rx_rate[p];
      send = rx_pace[p] >= 1024;
      if (send)
        rx_pace[p] -= 1024;
    end
    if (!send) begin
      rx_valid[p] = 1'b0;
      return;
    end
    rx_valid[p] = 1'b1;
    rx_data[64 * p +: 64] = f.words[rx_word[p]];
    rx_last[p] = rx_word[p] == f.n_words - 1;
    rx_half[p] = rx_last[p] && f.half;
    rx_error[p] = rx_word[p] == f.error_word;
    rx_vc[2 * p +: 2] = f.rx_vc[1:0];
    if (!ready)
      return;

    // the word moves at the next rising edge
    if (rx_word[p] == 0) begin
      model.rx_start(p, f);
      rx_start_cycle[p] = cycle;
    end
    if (rx_word[p] == 4 || (rx_word[p] == f.n_words - 1 && f.n_words < 5)) begin
      model.rx_lookup(p, f);
      if (lr_logging > 0 && (f.allowed & (F_STORE | F_CREDIT)) == 0)
        dropped_log.push_back('{cycle, p, f.rx_vc});
    end
    rx_word[p]++;
    if (rx_word[p] == f.n_words) begin
      model.rx_end(p, f);
      rx_cur[p] = null;
      rx_gap_left[p] = rx_gap[p];
      rx_frames_sent[p]++;
      rx_end_cycle[p] = cycle;
    end
  endfunction

  // TRANSMIT MAC
  function automatic void step_tx(int p);
    bit ready;
    bit [63:0] word;
    int vc;
    int word_index;
    case (tx_ready_mode[p])
      TX_LOW: ready = 0;
      TX_HIGH: ready = 1;
      default: ready = (random_word() % 100) >= tx_stall_percent[p];
    endcase
    tx_ready[p] = ready;
    if (lr_active[p] && cycle >= lr_sure_cycle[p] && tx_words[p].size() > 0) begin
      note($sformatf("partner of port %0d gives up a frame cut after %0d words", p, tx_words[p].size()));
      if (tx_frame_ref[p] != null && tx_frame_ref[p].end_cycle > lr_inbound_end[p])
        lr_inbound_end[p] = tx_frame_ref[p].end_cycle;
      if (tx_frame_ref[p] != null)
        lr_inbound_src[p] = tx_frame_ref[p].in_port;
      model.tx_cut(p, tx_words[p]);
      tx_words[p].delete();
      tx_frame_ref[p] = null;
    end
    if (!(tx_valid[p] && ready))
      return;

    word = tx_data[64 * p +: 64];
    vc = tx_vc[2 * p +: 2];
    if (tx_words[p].size() == 0) begin
      tx_frame_vc[p] = vc;
      model.tx_start(p, vc);
    end else if (vc != tx_frame_vc[p]) begin
      fail($sformatf("tx_vc of port %0d changed inside a frame", p));
    end
    if (tx_half[p] && !tx_last[p])
      fail($sformatf("tx_half of port %0d without tx_last", p));
    tx_words[p].push_back(word);
    word_index = tx_words[p].size() - 1;
    if (word_index == 2 && model.frames.exists(word[31:0]))
      tx_frame_ref[p] = model.frames[word[31:0]];
    if (tx_frame_ref[p] != null && cycle >= win_start && cycle < win_end)
      tx_payload[p] += tx_frame_ref[p].payload_in_word(word_index);
    if (tx_record[p]) begin
      tx_word_cycle[p].push_back(cycle);
      if (word_index % 8 == 0)
        tx_cell_cycle[p].push_back(cycle);
    end
    if (tx_last[p]) begin
      if (tx_frame_ref[p] != null)
        link_reset_frame_out(p, tx_frame_ref[p]);
      if (tx_frame_ref[p] != null && lr_logging > 0)
        sent_log.push_back('{cycle, tx_frame_ref[p].in_port, tx_frame_ref[p].rx_vc});
      if (turns_on && tx_frame_ref[p] != null)
        departures.push_back('{p, tx_frame_ref[p].in_port, vc});
      void'(model.tx_frame(p, vc, tx_words[p], tx_half[p]));
      rdy_due[p].push_back('{cycle + rdy_delay[p], vc, 1'b0});
      tx_words[p].delete();
      tx_frame_ref[p] = null;
      tx_frames_seen[p]++;
    end else if (tx_words[p].size() > MAX_WORDS + 8) begin
      fail($sformatf("port %0d sent a frame without tx_last", p));
      tx_words[p].delete();
    end
  endfunction

  // A frame whose input is in link reset left output p. It may be a frame that the input was
  // sending when the link reset began, which is finished first, but a frame whose last word
  // arrived after the start was never queued before it and must be discarded.
  function automatic void link_reset_frame_out(int p, xbar_frame f);
    int i;
    i = f.in_port;
    if (!lr_active[i])
      return;
    if (f.end_cycle < 0 || f.end_cycle > lr_taken_cycle[i])
      fail($sformatf("frame %0d, received by port %0d after its link reset began (last word at %0d, write answered at %0d), left port %0d",
                     f.id, i, f.end_cycle, lr_taken_cycle[i], p));
    else if (cycle > lr_held_end[i])
      lr_held_end[i] = cycle;
  endfunction

  // R_RDY requests taken by the receive partner
  function automatic void step_rdy_out(int p);
    bit ready;
    ready = (random_word() % 100) >= rdy_out_stall_percent[p];
    rdy_out_ready[p] = ready;
    if (rdy_out_valid[p] && ready) begin
      model.rdy_out(p, rdy_out_vc[2 * p +: 2]);
      rdy_out_last[p] = cycle;
      if (lr_logging > 0)
        rdy_taken_log.push_back('{cycle, p, rdy_out_vc[2 * p +: 2]});
    end
  endfunction

  // R_RDY returned by the transmit partner
  function automatic void step_rdy_in(int p);
    if (rdy_due[p].size() == 0 || rdy_hold[p] || rdy_due[p][0].at > cycle) begin
      rdy_in_valid[p] = 1'b0;
      return;
    end
    rdy_in_valid[p] = 1'b1;
    rdy_in_vc[2 * p +: 2] = rdy_due[p][0].vc[1:0];
    if (rdy_in_ready[p]) begin
      model.rdy_in(p, rdy_due[p][0].vc, rdy_due[p][0].surplus);
      void'(rdy_due[p].pop_front());
    end
  endfunction

  // FRAMES
  function automatic bit [31:0] sof_word(int unsigned id);
    case (id % 4)
      0: return 32'hBCB55656;
      1: return 32'hBCB53636;
      2: return 32'hBCB55858;
      default: return 32'hBCB51616;
    endcase
  endfunction

  function automatic bit [31:0] eof_word(int unsigned id);
    case ((id / 4) % 3)
      0: return 32'hBC95D5D5;
      1: return 32'hBC957575;
      default: return 32'hBCB5F5F5;
    endcase
  endfunction

  function automatic xbar_frame new_frame(int p, int domain, int payload, int vc);
    xbar_frame f;
    next_id++;
    f = make_frame(next_id, p, domain, payload, vc, sof_word(next_id), eof_word(next_id));
    return f;
  endfunction

  function automatic xbar_frame send(int p, int domain, int payload, int vc);
    xbar_frame f;
    f = new_frame(p, domain, payload, vc);
    rx_q[p].push_back(f);
    return f;
  endfunction

  function automatic void gen_next(int p);
    int n;
    int dest;
    int payload;
    n = gen_count[p];
    gen_count[p]++;
    dest = gen_last_dest[p];
    for (int k = 0; k < P; k++) begin
      dest = (dest + 1) % P;
      if (gen_dests[p][dest])
        break;
    end
    gen_last_dest[p] = dest;
    case (gen_mode[p])
      GEN_WORKLOAD: payload = (n % 5 == 4) ? 4 * ((n * 37 + p * 11) % 529) : 2112;
      GEN_MIN: payload = 0;
      GEN_SMALL: payload = 4 * (random_word() % 40);
      default: payload = 4 * (random_word() % 529);
    endcase
    void'(send(p, gen_domain_base + dest, payload, n % NUM_VC));
  endfunction

  // VCs other than 0 in turn, for traffic that must pass a blocked VC 0
  function automatic int other_vc(int k);
    return (NUM_VC > 1) ? 1 + k % (NUM_VC - 1) : 0;
  endfunction

  function automatic bit [P-1:0] others(int p);
    bit [P-1:0] m;
    m = {P{1'b1}};
    m[p] = 1'b0;
    return m;
  endfunction

  // REGISTER PORT
  // One four-phase access. An access caught by a register reset is given up, and one
  // caught by a core reset is answered once the core side is idle again.
  task automatic reg_access(input bit wr, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit err, output bit aborted);
    longint start;
    longint start_core;
    bit strict;
    int limit;
    aborted = 0;
    rdata = 0;
    err = 0;
    @(negedge clk_reg);
    while (!rst_reg_n)
      @(negedge clk_reg);
    if (reg_ack) begin
      fail("reg_ack high before the request");
    end
    reg_write = wr;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_abort = 0;
    if (wr)
      model.write_begin(addr, wdata);
    start = reg_cycle;
    start_core = cycle;
    strict = !core_in_reset && cycle >= core_ready_cycle;
    limit = strict ? REG_ACCESS_MAX : 2000;
    forever begin
      @(negedge clk_reg);
      if (reg_abort || !rst_reg_n) begin
        aborted = 1;
        break;
      end
      if (core_in_reset || cycle < core_ready_cycle)
        strict = 0;
      if (reg_ack && core_in_reset && $realtime > core_assert_time + 12.0ns)
        fail($sformatf("reg_ack for %h while the core reset pin is low", addr));
      if (reg_ack) begin
        reg_ack_time = $realtime;
        break;
      end
      if (reg_cycle - start > limit) begin
        fail($sformatf("register access to %h got no reg_ack in %0d clk_reg cycles", addr, limit));
        aborted = 1;
        break;
      end
    end
    if (!aborted) begin
      rdata = reg_rdata;
      err = reg_error;
      if (strict && reg_cycle - start > REG_ACCESS_MAX)
        fail($sformatf("register access to %h took %0d clk_reg cycles", addr, reg_cycle - start));
    end
    reg_req = 1'b0;
    if (wr && !aborted)
      model.write_end(addr, wdata, err);
    if (aborted)
      return;
    start = reg_cycle;
    forever begin
      @(negedge clk_reg);
      if (!reg_ack || !rst_reg_n)
        break;
      if (reg_cycle - start > limit) begin
        fail($sformatf("reg_ack stayed high after the request fell (address %h)", addr));
        break;
      end
    end
  endtask

  task automatic reg_wr(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    bit aborted;
    bit expect_err;
    expect_err = model.write_refused(addr);
    if (addr[15:12] < 4 && addr[11:0] >= 'h100 && addr[11:0] < 'h200 && ((addr[11:0] - 'h100) & 'h3F) == 0)
      expect_err = (data[1] && data[0]) || model.link_reset[4 * addr[15:12] + ((addr[11:0] - 'h100) >> 6)];
    reg_access(1, addr, data, rdata, err, aborted);
    if (!aborted && err != expect_err)
      fail($sformatf("write of %h to %h gave reg_error %0d", data, addr, err));
  endtask

  task automatic reg_rd(input bit [15:0] addr, output bit [31:0] data);
    bit err;
    bit aborted;
    reg_access(0, addr, 0, data, err, aborted);
    if (err)
      fail($sformatf("read of %h gave reg_error", addr));
  endtask

  // Read a register and compare it with the model.
  task automatic reg_check(input bit [15:0] addr);
    bit [31:0] data;
    bit err;
    bit aborted;
    bit checkable;
    bit [31:0] lo;
    bit [31:0] hi;
    bit expect_err;
    reg_access(0, addr, 0, data, err, aborted);
    model.expect_read(addr, checkable, lo, hi, expect_err);
    if (aborted)
      return;
    if (err != expect_err)
      fail($sformatf("read of %h gave reg_error %0d", addr, err));
    if (expect_err && data != 0)
      fail($sformatf("failed read of %h returned %h", addr, data));
    if (checkable && !expect_err && (data < lo || data > hi))
      fail($sformatf("register %h reads %0d (%h), expected %0d to %0d", addr, data, data, lo, hi));
  endtask

  function automatic bit [15:0] slice_addr(int p, int off);
    return {4'(p / 4), 12'h100 + 12'(64 * (p % 4)) + 12'(off)};
  endfunction

  function automatic bit [15:0] sched_addr(int off);
    return {4'h4, 12'(off)};
  endfunction

  task automatic set_route(int slice, int domain, int out_port, int vc);
    reg_wr({4'(slice), 12'(domain)}, 32'h80000000 | (vc << 4) | out_port);
  endtask

  task automatic set_route_all(int domain, int out_port, int vc);
    for (int s = 0; s < 4; s++)
      set_route(s, domain, out_port, vc);
  endtask

  task automatic set_rx_credit(int p, int c0, int c1, int c2, int c3);
    int c[4];
    c = '{c0, c1, c2, c3};
    for (int v = 0; v < NUM_VC; v++)
      reg_wr(slice_addr(p, 4 + v), c[v]);
  endtask

  task automatic set_tx_credit(int j, int v, int limit);
    reg_wr(sched_addr(4 * j + v), limit);
  endtask

  task automatic set_tx_credit_all(int j, int limit);
    for (int v = 0; v < NUM_VC; v++)
      set_tx_credit(j, v, limit);
  endtask

  task automatic set_enable(int p, bit en);
    reg_wr(slice_addr(p, 0), {31'd0, en});
    enable_stable_cycle[p] = cycle;
  endtask

  task automatic open_port(int p, int rx0, int rx1, int rx2, int rx3, int tx_limit);
    set_rx_credit(p, rx0, rx1, rx2, rx3);
    set_tx_credit_all(p, tx_limit);
    set_enable(p, 1);
  endtask

  // Routes of the load runs: domain gen_domain_base + j goes to port j, on a VC that
  // differs between slices. A shift moves every route to another VC.
  task automatic program_load_routes(int shift = 0);
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < P; j++)
        set_route(s, gen_domain_base + j, j, (j + s + shift) % NUM_VC);
  endtask

  // An input whose load route reaches port j on VC v. It is never j itself, and at NUM_VC 2
  // the sixteen outputs of one VC get sixteen different inputs.
  function automatic int load_input(int j, int v);
    int s;
    s = ((v - j) % NUM_VC + NUM_VC) % NUM_VC;
    if (j >= 8 && s + NUM_VC < 4)
      s += NUM_VC;
    return 4 * s + (j / 2 + 2 * s + 3) % 4;
  endfunction

  task automatic check_port_counters(int p);
    bit [31:0] value;
    for (int k = 0; k < NUM_CNT; k++)
      reg_check(slice_addr(p, 'h10 + k));
    for (int v = 0; v < NUM_VC; v++)
      reg_check(sched_addr('h40 + 4 * p + v));
    reg_check(sched_addr('h80 + p));
    reg_rd(slice_addr(p, 'h19), value);
    if (empty_known[p] && value != empty_base[p])
      fail($sformatf("EMPTY_GRANTS of port %0d went from %0d to %0d", p, empty_base[p], value));
    empty_base[p] = value;
    empty_known[p] = 1;
  endtask

  task automatic check_counters(bit [P-1:0] ports);
    for (int p = 0; p < P; p++)
      if (ports[p])
        check_port_counters(p);
  endtask

  task automatic check_idle(int p, bit gates_closed);
    bit [31:0] status;
    reg_rd(slice_addr(p, 1), status);
    if (status[0] != 1 || status[2] != 0)
      fail($sformatf("PORT_STATUS of idle port %0d reads %h", p, status));
    if (status[1] != gates_closed)
      fail($sformatf("PORT_STATUS of port %0d reads %h, clock gates closed expected %0d", p, status, gates_closed));
  endtask

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  function automatic bit macs_done(bit [P-1:0] ports);
    for (int p = 0; p < P; p++)
      if (ports[p] && (rx_cur[p] != null || rx_q[p].size() > 0 || gen_mode[p] != GEN_OFF))
        return 0;
    return 1;
  endfunction

  function automatic bit core_quiet(bit [P-1:0] ports);
    if (model.pending_frames(ports) != 0)
      return 0;
    for (int p = 0; p < P; p++) begin
      if (!ports[p])
        continue;
      if (tx_words[p].size() > 0 || model.owed_total(p) != 0)
        return 0;
      if (!rdy_hold[p] && rdy_due[p].size() > 0)
        return 0;
    end
    return 1;
  endfunction

  // Wait until every frame sent has left and every R_RDY owed has come back.
  task automatic wait_quiet(bit [P-1:0] ports, int limit);
    longint start;
    start = cycle;
    while (!(macs_done(ports) && core_quiet(ports))) begin
      wait_cycles(16);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles", limit));
        model.report_pending(ports);
        break;
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_delivered(int count, int limit);
    longint start;
    start = cycle;
    while (model.delivered_total < count) begin
      wait_cycles(4);
      if (cycle - start > limit) begin
        fail($sformatf("frame %0d not delivered in %0d cycles", count, limit));
        break;
      end
    end
  endtask

  task automatic wait_sent(int p, int limit);
    longint start;
    start = cycle;
    while (rx_cur[p] != null || rx_q[p].size() > 0) begin
      wait_cycles(4);
      if (cycle - start > limit) begin
        fail($sformatf("MAC of port %0d could not send its frames in %0d cycles", p, limit));
        break;
      end
    end
  endtask

  function automatic void note(string msg);
    $display("[%0d] %s: %s", cycle, test_name, msg);
  endfunction

  // RESETS
  // The MACs see the core reset and give up the frames in progress.
  function automatic void macs_core_reset();
    for (int p = 0; p < P; p++) begin
      if (rx_cur[p] != null)
        model.rx_abort(rx_cur[p]);
      rx_cur[p] = null;
      rx_q[p].delete();
      rx_valid[p] = 1'b0;
      rx_mac_on[p] = 0;
      gen_mode[p] = GEN_OFF;
      tx_words[p].delete();
      tx_frame_ref[p] = null;
      rdy_due[p].delete();
      rdy_in_valid[p] = 1'b0;
      enable_stable_cycle[p] = cycle;
      empty_known[p] = 0;
    end
    model.core_reset();
  endfunction

  // The pin is low for exactly length_ns.
  task automatic core_reset(real length_ns);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_assert_cycle = cycle;
    core_assert_time = $realtime;
    macs_core_reset();
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    core_release_time = $realtime;
    core_ready_cycle = cycle + INIT_CYCLES + 16;
  endtask

  // The pin is low for exactly length_ns, and reg_ack must be low from its second clk_reg edge on.
  task automatic reg_reset(real length_ns);
    realtime start;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_in_reset = 1;
    reg_abort = 1;
    reg_req = 1'b0;
    start = $realtime;
    fork
      #(length_ns * 1ns);
      begin
        repeat (2) @(negedge clk_reg);
        while ($realtime < start + length_ns * 1ns) begin
          if (reg_ack)
            fail("reg_ack high in a register reset");
          @(negedge clk_reg);
        end
      end
    join_any
    rst_reg_n = 1'b1;
    reg_in_reset = 0;
  endtask

  task automatic wait_initialized();
    bit [31:0] status;
    while (cycle < core_ready_cycle)
      wait_cycles(8);
    reg_rd(TOP_STATUS, status);
    if (status[0] != 1)
      fail($sformatf("STATUS reads %h after initialization", status));
  endtask

  // Both resets from the start of the run.
  // Both pins are released together, length_ns after both clocks started.
  task automatic power_on(real length_ns);
    #((length_ns + 0.3) * 1ns);
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    core_release_time = $realtime;
    core_ready_cycle = cycle + INIT_CYCLES + 16;
    rst_reg_n = 1'b1;
    reg_in_reset = 0;
    wait_initialized();
    for (int p = 0; p < P; p++) begin
      reg_rd(slice_addr(p, 'h19), empty_base[p]);
      empty_known[p] = 1;
    end
  endtask

  task automatic traffic_on(bit [P-1:0] ports, int mode, int rate);
    for (int p = 0; p < P; p++)
      if (ports[p]) begin
        gen_mode[p] = mode;
        gen_dests[p] = others(p);
        rx_rate[p] = rate;
        rx_mac_on[p] = 1;
      end
  endtask

  task automatic traffic_off(bit [P-1:0] ports);
    for (int p = 0; p < P; p++)
      if (ports[p])
        gen_mode[p] = GEN_OFF;
  endtask

  task automatic open_all_ports(int tx_limit);
    for (int p = 0; p < P; p++)
      open_port(p, 2, 2, 2, 1, tx_limit);
  endtask

  // Cells of a burst on port p that follow each other by more than one slot.
  task automatic check_cell_pacing(int p, int first, int last, string what);
    int late;
    late = 0;
    for (int k = first + 1; k <= last && k < tx_cell_cycle[p].size(); k++)
      if (tx_cell_cycle[p][k] - tx_cell_cycle[p][k - 1] > 8)
        late++;
    if (last >= tx_cell_cycle[p].size())
      fail($sformatf("%s: only %0d cells seen on port %0d", what, tx_cell_cycle[p].size(), p));
    else if (late > 0)
      fail($sformatf("%s: %0d of cells %0d to %0d on port %0d missed their slot", what, late, first, last, p));
    else
      note($sformatf("%s: cells %0d to %0d one a slot", what, first, last));
  endtask

  // WORKLOAD
  // Every port at line rate with every output loaded equally, then the lowest output's
  // payload rate over the window.
  task automatic test_workload();
    int warm;
    int window;
    real lowest;
    int lowest_port;
    warm = 2500;
    window = 10000;
    void'($value$plusargs("window=%d", window));
    power_on(CORE_RESET_MIN_NS);
    note("routes and ports");
    program_load_routes();
    open_all_ports(8);
    for (int p = 0; p < P; p++) begin
      tx_ready_mode[p] = TX_RANDOM;
      tx_stall_percent[p] = 2;
      rdy_out_stall_percent[p] = 5;
      rdy_delay[p] = 40;
    end
    traffic_on({P{1'b1}}, GEN_WORKLOAD, 864);
    wait_cycles(warm);
    win_start = cycle;
    win_end = cycle + window;
    for (int p = 0; p < P; p++)
      tx_payload[p] = 0;
    note($sformatf("measuring for %0d cycles", window));
    wait_cycles(window);
    traffic_off({P{1'b1}});
    lowest = 1.0e9;
    lowest_port = 0;
    for (int p = 0; p < P; p++) begin
      real rate;
      rate = 8.0 * tx_payload[p] / (window * period_ns);
      if (rate < lowest) begin
        lowest = rate;
        lowest_port = p;
      end
    end
    payload_gbps = lowest;
    note($sformatf("lowest output is port %0d", lowest_port));
    $display("FIGURE payload_gbps %0.2f", payload_gbps);
    if (payload_gbps < 51.2)
      fail($sformatf("payload rate %0.2f Gb/s is below 51.2", payload_gbps));
    wait_quiet({P{1'b1}}, 6000);
    note("counters");
    for (int p = 0; p < P; p++) begin
      reg_check(slice_addr(p, 'h10 + CNT_FRAMES));
      reg_check(slice_addr(p, 'h10 + CNT_TX_FRAMES));
    end
    check_counters(16'h8001);
    for (int p = 0; p < P; p++)
      check_idle(p, 0);
  endtask

  // CREDIT LOOP
  // One VC of one output is filled with tx_ready low and then released at each phase of
  // the slot. The figure is the worst time from a cell's word 0 to that of the fourth cell after it.
  task automatic test_credit_loop();
    int worst;
    int delivered;
    bit [31:0] value;
    worst = 0;
    delivered = 0;
    power_on(CORE_RESET_MIN_NS);
    set_route(0, 'h40, 5, 1 % NUM_VC);
    open_port(0, 2, 2, 2, 1, 8);
    open_port(5, 2, 2, 2, 1, 8);
    rx_mac_on[0] = 1;
    for (int phase = 0; phase < 8; phase++) begin
      int first;
      int steady;
      tx_ready_mode[5] = TX_LOW;
      tx_record[5] = 1;
      tx_cell_cycle[5].delete();
      void'(send(0, 'h40, 2112, phase % NUM_VC));
      wait_sent(0, 2000);
      wait_cycles(150);
      if (!tx_valid[5])
        fail("no word offered on port 5 with tx_ready low");
      while (((cycle - core_release_cycle) % 8) != phase)
        wait_cycles(1);
      tx_ready_mode[5] = TX_HIGH;
      delivered++;
      wait_delivered(delivered, 2000);
      if (tx_cell_cycle[5].size() != 34) begin
        fail($sformatf("credit loop: %0d cells seen, expected 34", tx_cell_cycle[5].size()));
        continue;
      end
      first = tx_cell_cycle[5][4] - tx_cell_cycle[5][0];
      steady = 0;
      for (int c = 0; c + 4 < 34; c++)
        if (tx_cell_cycle[5][c + 4] - tx_cell_cycle[5][c] > steady)
          steady = tx_cell_cycle[5][c + 4] - tx_cell_cycle[5][c];
      note($sformatf("release at phase %0d: %0d cycles after release, %0d worst in the frame", phase, first, steady));
      // The four cells held in the egress take 32 cycles on tx, so the fifth cell can follow at
      // 32 cycles at the earliest, and any more is a gap.
      if (first > 32)
        fail($sformatf("credit loop: word 0 of the fifth cell left %0d cycles after tx_ready rose at phase %0d, limit 32",
                       first, phase));
      if (first > worst)
        worst = first;
      if (steady > worst)
        worst = steady;
    end
    tx_record[5] = 0;
    reg_rd(sched_addr('h90 + 5), value);
    note($sformatf("WITHHELD of port 5 reads %0d", value));
    if (value == 0)
      fail("no grant withheld for cell credit with tx_ready low");
    credit_loop_cycles = worst;
    $display("FIGURE credit_loop_cycles %0d", credit_loop_cycles);
    if (credit_loop_cycles > 32)
      fail($sformatf("credit loop of %0d cycles is above 32", credit_loop_cycles));
    wait_quiet(16'h0021, 5000);
    check_counters(16'h0021);
  endtask

  // FRAMES
  task automatic burst_small(int p, int domain, int vc, int count);
    for (int k = 0; k < count; k++) begin
      case (k % 3)
        0: void'(send(p, domain, 0, vc));
        1: void'(send(p, domain, 92, vc));
        default: void'(send(p, domain, 100, vc));
      endcase
    end
  endtask

  function automatic xbar_frame send_after(int p, int domain, int payload, int vc, int gap);
    xbar_frame f;
    f = send(p, domain, payload, vc);
    f.gap_before = gap;
    return f;
  endfunction

  task automatic expect_back_to_back(int p, string what);
    if (rx_held_back[p] != 0)
      fail($sformatf("%s: the MAC of port %0d was held back for %0d cycles (partner credit or rx_ready)", what, p,
                     rx_held_back[p]));
    else
      note($sformatf("%s: port %0d sent every frame at once", what, p));
  endtask

  task automatic test_frames();
    int delivered;
    int sizes[6];
    int payloads[8];
    int outs[4];
    power_on(CORE_RESET_MIN_NS);

    // back-to-back frames of one, two and three cells, one input to one output
    note("back-to-back 1, 2 and 3 cell frames");
    set_route(0, 'h40, 2, 2 % NUM_VC);
    open_port(1, 7, 0, 0, 0, 8);
    open_port(2, 2, 2, 2, 1, 8);
    tx_record[2] = 1;
    tx_cell_cycle[2].delete();
    rx_mac_on[1] = 1;
    burst_small(1, 'h40, 0, 24);
    wait_quiet(16'h0006, 5000);
    check_cell_pacing(2, 6, 41, "mixed burst");
    check_counters(16'h0006);
    tx_record[2] = 0;

    // single frames that empty their queue, then full rate on the same output and VC
    note("single frames, then full rate");
    set_route(0, 'h41, 4, 3 % NUM_VC);
    open_port(3, 0, 7, 0, 0, 8);
    open_port(4, 2, 2, 2, 1, 8);
    rx_mac_on[3] = 1;
    sizes = '{0, 92, 2112, 0, 100, 0};
    delivered = model.delivered_total;
    for (int k = 0; k < 6; k++) begin
      void'(send(3, 'h41, sizes[k], 1 % NUM_VC));
      delivered++;
      wait_delivered(delivered, 2000);
      wait_cycles(40);
    end
    tx_record[4] = 1;
    tx_cell_cycle[4].delete();
    burst_small(3, 'h41, 1 % NUM_VC, 24);
    wait_quiet(16'h0018, 5000);
    check_cell_pacing(4, 6, 41, "burst after single frames");
    check_counters(16'h0018);
    tx_record[4] = 0;

    // one-cell frame then two-cell frame in one queue, with a second input on the output
    note("one-cell then two-cell frame in one queue");
    set_route(1, 'h42, 6, 0);
    set_route(2, 'h42, 6, 0);
    open_port(6, 2, 2, 2, 1, 0);
    open_port(7, 2, 2, 2, 1, 8);
    open_port(8, 2, 2, 2, 1, 8);
    rx_mac_on[7] = 1;
    rx_mac_on[8] = 1;
    void'(send(7, 'h42, 0, 0));
    void'(send(7, 'h42, 92, 0));
    void'(send(8, 'h42, 60, 0));
    void'(send(8, 'h42, 92, 1 % NUM_VC));
    wait_sent(7, 1000);
    wait_sent(8, 1000);
    wait_cycles(100);
    if (tx_frames_seen[6] != 0)
      fail("port 6 sent a frame with TX_CREDIT 0");
    set_tx_credit(6, 0, 4);
    wait_quiet(16'h01C0, 3000);
    check_counters(16'h01C0);

    // Frames of 9, 10, 17 and 18 words, each with and without half, back to back at one word a
    // cycle on one input while it sends a cell every slot. Each length is sent as two bursts of 8,
    // the second one cycle late, so that frame ends meet every cycle of the slot.
    note("9, 10, 17 and 18-word frames back to back");
    outs = '{10, 11, 12, 13};
    for (int k = 0; k < 4; k++) begin
      set_route(2, 'h50 + k, outs[k], k % NUM_VC);
      open_port(outs[k], 2, 2, 2, 1, 8);
    end
    open_port(9, 40, 40, 40, 40, 8);
    payloads = '{32, 36, 40, 44, 96, 100, 104, 108};
    rx_held_back[9] = 0;
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 16; k++)
        void'(send_after(9, 'h50 + (k % 4), payloads[n], (k / 4) % NUM_VC, (k == 8) ? 1 : 0));
    rx_mac_on[9] = 1;
    wait_sent(9, 4000);
    expect_back_to_back(9, "9 to 18-word frames");
    wait_quiet(16'h3E00, 4000);
    check_counters(16'h3E00);

    // a frame appended to a queue whose one-cell tail is being granted, at every distance
    note("append in the grant cycle of a one-cell tail");
    delivered = model.delivered_total;
    for (int g = 0; g < 24; g++)
      for (int n = 0; n < 2; n++) begin
        void'(send_after(3, 'h41, 0, 1 % NUM_VC, 0));
        void'(send_after(3, 'h41, n ? 32 : 0, 1 % NUM_VC, g));
        void'(send_after(3, 'h41, 92, 1 % NUM_VC, 0));
        delivered += 3;
        wait_delivered(delivered, 1000);
        wait_cycles(24);
      end
    wait_quiet(16'h0018, 3000);
    check_counters(16'h0018);

    // minimum frames back to back on the four ports of slice 1 at once
    note("minimum frames on every port of slice 1 at once");
    program_load_routes();
    open_all_ports(8);
    for (int p = 4; p < 8; p++) begin
      int dest;
      set_rx_credit(p, 16, 16, 16, 16);
      rx_held_back[p] = 0;
      for (int k = 0; k < 40; k++) begin
        dest = (p + k) % 12;
        if (dest >= 4)
          dest += 4;
        void'(send(p, gen_domain_base + dest, (k % 2) ? 4 : 0, k % NUM_VC));
      end
    end
    for (int p = 4; p < 8; p++)
      rx_mac_on[p] = 1;
    for (int p = 4; p < 8; p++)
      wait_sent(p, 2000);
    for (int p = 4; p < 8; p++)
      expect_back_to_back(p, "minimum frames");
    wait_quiet({P{1'b1}}, 4000);
    check_counters(16'h00F0);
    for (int p = 4; p < 8; p++)
      set_rx_credit(p, 2, 2, 2, 1);

    // minimum frames on every port, with every output sending, each queue on the other VC
    note("minimum frames at line rate on every port");
    program_load_routes(1);
    traffic_on({P{1'b1}}, GEN_MIN, 1024);
    wait_cycles(2500);
    traffic_off({P{1'b1}});
    wait_quiet({P{1'b1}}, 5000);
    for (int p = 0; p < P; p++)
      reg_check(slice_addr(p, 'h10 + CNT_FRAMES));
    check_counters(16'h1000);

    // round-robin turns, first between the two outputs of one input, then between the two
    // inputs of one output
    note("turns between the outputs of an input and the inputs of an output");
    for (int p = 0; p < P; p++)
      set_rx_credit(p, 12, 12, 12, 12);
    turns_round(1, '{0, 1, 2, 3, 4, 5, 6, 7}, '{1, 2, 0, 4, 5, 3, 8, 6}, '{12, 15, 9, 14, 13, 7, 10, 11});
    turns_round(1, '{8, 9, 10, 11, 12, 13, 14, 15}, '{2, 11, 0, 6, 1, 3, 7, 4}, '{9, 14, 13, 15, 8, 10, 12, 5});
    turns_round(0, '{0, 1, 2, 3, 4, 5, 6, 7}, '{5, 8, 3, 10, 0, 6, 1, 2}, '{9, 14, 12, 13, 15, 11, 7, 4});
    turns_round(0, '{8, 9, 10, 11, 12, 13, 14, 15}, '{1, 2, 3, 0, 4, 7, 8, 11}, '{12, 15, 6, 5, 14, 9, 10, 13});
    turns_round(1, '{8, 9, 10, 11, 12, 13, 14, 15}, '{0, 5, 1, 2, 4, 6, 3, 8}, '{15, 12, 11, 9, 7, 14, 13, 10});
    turns_round(1, '{0, 1, 2, 3, 4, 5, 6, 7}, '{7, 9, 3, 1, 0, 6, 8, 4}, '{15, 10, 14, 11, 2, 12, 13, 5});
    if (NUM_VC > 1) begin
      turns_vc();
      pacing_vc(14);
      pacing_vc(5);
      pacing_vc(12);
      mixed_vc(5);
      mixed_vc(14);
    end

    // Input i sends two frames to port i + shift and nothing else, for every shift. The output of
    // the first frame is then the only one granting the input, and below its accept pointer, when
    // the second frame is matched.
    note("two frames from every input to port i + shift alone, every shift");
    for (int shift = 1; shift < P; shift++) begin
      for (int i = 0; i < P; i++)
        for (int k = 0; k < 2; k++)
          void'(send(i, gen_domain_base + (i + shift) % P, 40 * k, k % NUM_VC));
      wait_quiet({P{1'b1}}, 3000);
    end
  endtask

  // Input i sends frames of three cells on one VC and one-cell frames on the other to port
  // i + shift, so that the head of the other VC's queue is one cell long when a three-cell frame
  // starts. Every frame must leave whole, one frame at a time.
  task automatic mixed_vc(int shift);
    int j;
    note($sformatf("three-cell and one-cell frames on the two VCs to port i + %0d", shift));
    for (int i = 0; i < P; i++) begin
      j = (i + shift) % P;
      set_route(i / 4, 'h60 + j, j, 0);
      set_route(i / 4, 'h70 + j, j, 1);
      tx_ready_mode[j] = TX_LOW;
    end
    for (int i = 0; i < P; i++) begin
      j = (i + shift) % P;
      // the VC 0 queue takes 3, 1, 1, 1 cells and the VC 1 queue 1, 1, 3, 1, so that whichever VC
      // goes first, each three-cell frame starts with a one-cell frame at the other VC's head
      for (int k = 0; k < 3; k++)
        for (int n = 0; n < 4; n++) begin
          void'(send(i, 'h60 + j, (n == 0) ? 152 : 0, k % NUM_VC));
          void'(send(i, 'h70 + j, (n == 2) ? 152 : 0, n % NUM_VC));
        end
    end
    for (int p = 0; p < P; p++)
      wait_sent(p, 2000);
    wait_cycles(100);
    for (int p = 0; p < P; p++)
      tx_ready_mode[p] = TX_HIGH;
    wait_quiet({P{1'b1}}, 4000);
  endtask

  // Eight hubs at once, each with two partners, lower first. An input hub sends frames to
  // both its outputs, or an output hub takes frames from both its inputs. The outputs are
  // stalled until every frame is in, then released in one cycle, and the two partners of a
  // hub must take turns: when one has had all its frames the other is at most two behind.
  task automatic turns_round(bit by_input, int hub[8], int lower[8], int upper[8]);
    localparam int N = 10;
    int count_lower;
    int count_upper;
    bit judged;
    for (int h = 0; h < 8; h++) begin
      if (by_input) begin
        tx_ready_mode[lower[h]] = TX_LOW;
        tx_ready_mode[upper[h]] = TX_LOW;
        for (int k = 0; k < N; k++) begin
          void'(send(hub[h], gen_domain_base + lower[h], 0, k % NUM_VC));
          void'(send(hub[h], gen_domain_base + upper[h], 0, k % NUM_VC));
        end
        rx_mac_on[hub[h]] = 1;
      end else begin
        tx_ready_mode[hub[h]] = TX_LOW;
        for (int k = 0; k < N; k++) begin
          void'(send(lower[h], gen_domain_base + hub[h], 0, k % NUM_VC));
          void'(send(upper[h], gen_domain_base + hub[h], 0, k % NUM_VC));
        end
        rx_mac_on[lower[h]] = 1;
        rx_mac_on[upper[h]] = 1;
      end
    end
    for (int p = 0; p < P; p++)
      wait_sent(p, 2000);
    wait_cycles(100);
    departures.delete();
    turns_on = 1;
    for (int p = 0; p < P; p++)
      tx_ready_mode[p] = TX_HIGH;
    wait_quiet({P{1'b1}}, 4000);
    turns_on = 0;
    for (int h = 0; h < 8; h++) begin
      count_lower = 0;
      count_upper = 0;
      judged = 0;
      foreach (departures[k]) begin
        departure_t d;
        d = departures[k];
        if (by_input && d.in_port == hub[h]) begin
          count_lower += d.out_port == lower[h];
          count_upper += d.out_port == upper[h];
        end else if (!by_input && d.out_port == hub[h]) begin
          count_lower += d.in_port == lower[h];
          count_upper += d.in_port == upper[h];
        end
        if (!judged && (count_lower == N || count_upper == N)) begin
          judged = 1;
          if (count_lower < N - 2 || count_upper < N - 2)
            fail($sformatf("%s %0d served port %0d %0d times and port %0d %0d times, not in turn",
                           by_input ? "input" : "output", hub[h], lower[h], count_lower, upper[h], count_upper));
        end
      end
    end
  endtask

  // Input i sends minimum frames to port i + 4 on VCs 0 and 1 in turn, faster than the port
  // can take them, so that both queues fill. The two VCs of each pair must take turns.
  task automatic turns_vc();
    localparam int N = 20;
    int count[2];
    bit judged;
    for (int i = 0; i < P; i++) begin
      set_route(i / 4, 'h60 + (i + 4) % P, (i + 4) % P, 0);
      set_route(i / 4, 'h70 + (i + 4) % P, (i + 4) % P, 1);
    end
    departures.delete();
    turns_on = 1;
    for (int i = 0; i < P; i++) begin
      for (int k = 0; k < N; k++) begin
        void'(send(i, 'h60 + (i + 4) % P, 0, k % NUM_VC));
        void'(send(i, 'h70 + (i + 4) % P, 0, k % NUM_VC));
      end
      rx_mac_on[i] = 1;
    end
    wait_quiet({P{1'b1}}, 4000);
    turns_on = 0;
    for (int i = 0; i < P; i++) begin
      count = '{0, 0};
      judged = 0;
      foreach (departures[k])
        if (departures[k].in_port == i && departures[k].vc < 2) begin
          count[departures[k].vc]++;
          if (!judged && (count[0] == N || count[1] == N)) begin
            judged = 1;
            if (count[0] < N - 2 || count[1] < N - 2)
              fail($sformatf("input %0d sent %0d frames on VC 0 and %0d on VC 1 to port %0d, not in turn", i,
                             count[0], count[1], (i + 4) % P));
          end
        end
    end
  endtask

  // Input i sends one-cell frames of 8 words back to back to port i + shift, on VCs 0 and 1 in
  // turn, one frame a slot. The port must send one cell every slot.
  task automatic pacing_vc(int shift);
    localparam int M = 16;
    int j;
    note($sformatf("one-cell frames on VCs 0 and 1 in turn to port i + %0d", shift));
    for (int i = 0; i < P; i++) begin
      j = (i + shift) % P;
      set_route(i / 4, 'h60 + j, j, 0);
      set_route(i / 4, 'h70 + j, j, 1);
      tx_record[j] = 1;
      tx_cell_cycle[j].delete();
    end
    for (int i = 0; i < P; i++) begin
      j = (i + shift) % P;
      for (int k = 0; k < M; k++)
        void'(send(i, ((k % 2) ? 'h70 : 'h60) + j, 28, k % NUM_VC));
      rx_mac_on[i] = 1;
    end
    wait_quiet({P{1'b1}}, 3000);
    for (int p = 0; p < P; p++) begin
      check_cell_pacing(p, 3, M - 2, $sformatf("VCs in turn from port %0d", (p + P - shift) % P));
      tx_record[p] = 0;
    end
  endtask

  // ERRORS
  task automatic test_errors();
    xbar_frame f;
    power_on(CORE_RESET_MIN_NS);

    // receive checks, each bad frame followed by a good one, with rx_vc unlike the entry's VC
    note("bad CRC, MAC error, invalid route, overlong, short, disabled output");
    set_route(1, 'h40, 8, 1 % NUM_VC);
    set_route(1, 'h42, 9, 0);
    open_port(4, 2, 2, 2, 1, 8);
    open_port(8, 2, 2, 2, 1, 8);
    rx_mac_on[4] = 1;
    next_id++;
    f = make_frame(next_id, 4, 'h40, 400, 2 % NUM_VC, sof_word(next_id), eof_word(next_id), 0, 1);
    rx_q[4].push_back(f);
    void'(send(4, 'h40, 12, 0));
    f = send(4, 'h40, 300, 1 % NUM_VC);
    f.error_word = 3;
    void'(send(4, 'h40, 0, 3 % NUM_VC));
    void'(send(4, 'h41, 40, 3 % NUM_VC));
    void'(send(4, 'h40, 800, 2 % NUM_VC));
    void'(send(4, 'h40, 2120, 0));
    void'(send(4, 'h40, 4200, 1 % NUM_VC));
    void'(send(4, 'h40, 2116, 1 % NUM_VC));
    void'(send(4, 'h40, 2112, 2 % NUM_VC));
    next_id++;
    f = make_frame(next_id, 4, 'h40, 60, 2 % NUM_VC, sof_word(next_id), eof_word(next_id), 4, 0);
    rx_q[4].push_back(f);
    next_id++;
    f = make_frame(next_id, 4, 'h40, 60, 0, sof_word(next_id), eof_word(next_id), 1, 0);
    rx_q[4].push_back(f);
    f = send(4, 'h40, 96, 3 % NUM_VC);
    f.error_word = f.n_words - 1;
    void'(send(4, 'h42, 96, 1 % NUM_VC));
    void'(send(4, 'h40, 20, 1 % NUM_VC));

    // the short-frame check comes before the route and disabled checks, which come before the CRC
    set_route(1, 'h44, 15, 0);
    next_id++;
    f = make_frame(next_id, 4, 'h41, 60, 0, sof_word(next_id), eof_word(next_id), 4, 0);
    rx_q[4].push_back(f);
    next_id++;
    f = make_frame(next_id, 4, 'h44, 60, 1 % NUM_VC, sof_word(next_id), eof_word(next_id), 3, 0);
    rx_q[4].push_back(f);
    next_id++;
    f = make_frame(next_id, 4, 'h44, 200, 0, sof_word(next_id), eof_word(next_id), 0, 1);
    rx_q[4].push_back(f);
    next_id++;
    f = make_frame(next_id, 4, 'h41, 2120, 2 % NUM_VC, sof_word(next_id), eof_word(next_id), 0, 1);
    rx_q[4].push_back(f);
    f = send(4, 'h44, 2120, 0);
    f.error_word = 2;
    void'(send(4, 'h40, 0, 2 % NUM_VC));
    wait_quiet(16'h0110, 4000);
    check_counters(16'h0110);

    // no buffer: nine credits on one VC and an output that is stalled
    note("no buffer");
    set_route(2, 'h43, 11, 0);
    open_port(11, 2, 2, 2, 1, 0);
    open_port(10, 9, 0, 0, 0, 8);
    rx_mac_on[10] = 1;
    for (int k = 0; k < 8; k++)
      void'(send(10, 'h43, 2112, 0));
    wait_sent(10, 6000);
    wait_cycles(100);
    reg_check(slice_addr(10, 'h10 + CNT_NOBUF));
    reg_check(slice_addr(10, 'h10 + CNT_FRAMES));

    // Right after a no-buffer drop the chain may still be on its way back, 18 cycles later it
    // must not be.
    void'(send_after(10, 'h43, 2112, 0, 0));
    void'(send_after(10, 'h43, 92, 0, 0));
    void'(send_after(10, 'h43, 60, 0, 18));
    wait_sent(10, 1000);
    wait_cycles(50);
    reg_check(slice_addr(10, 'h10 + CNT_NOBUF));
    reg_check(slice_addr(10, 'h10 + CNT_FRAMES));
    set_tx_credit(11, 0, 8);
    wait_quiet(16'h0C00, 4000);
    check_counters(16'h0C00);

    // credit violation: five VC 0 frames against a credit of 2 while the output is stalled
    note("receive credit violation");
    set_route(3, 'h44, 13, 0);
    set_route(3, 'h45, 14, 2 % NUM_VC);
    open_port(13, 2, 2, 2, 1, 0);
    open_port(14, 2, 2, 2, 1, 8);
    open_port(12, 2, 2, 2, 1, 8);
    for (int k = 0; k < 5; k++) begin
      if (k == 3) begin
        next_id++;
        f = make_frame(next_id, 12, 'h44, 64, 0, sof_word(next_id), eof_word(next_id), 0, 1);
        rx_q[12].push_back(f);
      end else begin
        f = send(12, (k == 4) ? 'h46 : 'h44, 64 * k, 0);
      end
      f.force_send = 1;
    end
    void'(send(12, 'h45, 200, other_vc(0)));
    void'(send(12, 'h45, 0, other_vc(1)));
    void'(send(12, 'h45, 1000, NUM_VC - 1));
    void'(send(12, 'h45, 44, other_vc(3)));
    void'(send(12, 'h45, 2112, other_vc(4)));
    rx_mac_on[12] = 1;
    wait_sent(12, 4000);
    wait_cycles(400);
    reg_check(slice_addr(12, 'h10 + CNT_CREDIT));

    // a receive credit lowered below the frames held stops new frames, and raised lets one in
    note("receive credit lowered below the frames held");
    reg_wr(slice_addr(12, 4), 1);
    f = send(12, 'h44, 40, 0);
    f.force_send = 1;
    wait_sent(12, 500);
    wait_cycles(50);
    reg_check(slice_addr(12, 'h10 + CNT_CREDIT));
    reg_check(slice_addr(12, 'h10 + CNT_FRAMES));
    reg_wr(slice_addr(12, 4), 3);
    f = send(12, 'h44, 44, 0);
    f.force_send = 1;
    wait_sent(12, 500);
    wait_cycles(50);
    reg_check(slice_addr(12, 'h10 + CNT_CREDIT));
    reg_check(slice_addr(12, 'h10 + CNT_FRAMES));
    reg_wr(slice_addr(12, 4), 2);
    set_tx_credit(13, 0, 4);
    wait_quiet(16'h7000, 6000);
    check_counters(16'h7000);

    // Every port but 15 sends a short frame, a frame for port 15, which was never enabled,
    // and a frame with a bad CRC, so that its RX_DROP_CRC moves by two and its
    // RX_DROP_DISABLED by one.
    note("short, disabled-output and bad-CRC frames on every port");
    set_route_all('h48, 15, 0);
    for (int s = 0; s < 4; s++)
      set_route(s, 'h4A, (s == 3) ? 0 : 14, 0);
    for (int p = 0; p < P - 1; p++)
      if (!model.port_en[p])
        open_port(p, 2, 2, 2, 1, 8);
    for (int p = 0; p < P - 1; p++) begin
      next_id++;
      f = make_frame(next_id, p, 'h4A, 40, 0, sof_word(next_id), eof_word(next_id), 3, 0);
      rx_q[p].push_back(f);
      void'(send(p, 'h48, 4 * p, p % NUM_VC));
      next_id++;
      f = make_frame(next_id, p, 'h4A, 8 * p, 0, sof_word(next_id), eof_word(next_id), 0, 1);
      rx_q[p].push_back(f);
      rx_mac_on[p] = 1;
    end
    wait_quiet(16'h7FFF, 3000);
    for (int p = 0; p < P - 1; p++) begin
      reg_check(slice_addr(p, 'h10 + CNT_CRC));
      reg_check(slice_addr(p, 'h10 + CNT_DISABLED));
    end

    // out-of-range VCs
    if (NUM_VC < 4) begin
      note("VCs at NUM_VC and above");
      set_route(3, 'h47, 14, NUM_VC);
      f = send(12, 'h45, 0, NUM_VC);
      f.force_send = 1;
      void'(send(12, 'h47, 0, 0));
      rdy_due[14].push_back('{cycle, NUM_VC, 1'b1});
      wait_quiet(16'h7000, 3000);
      check_counters(16'h7000);
      reg_wr(slice_addr(12, 4 + NUM_VC), 32'h5);
      reg_check(slice_addr(12, 4 + NUM_VC));
      reg_wr(sched_addr(4 * 14 + NUM_VC), 32'h5);
      reg_check(sched_addr(4 * 14 + NUM_VC));
      reg_check(sched_addr('h40 + 4 * 14 + NUM_VC));
    end else begin
      note("VCs at NUM_VC and above are not reachable at NUM_VC = 4");
    end
  endtask

  // CREDITS
  task automatic release_rdy(int p, int count);
    int target;
    target = rdy_due[p].size() - count;
    rdy_hold[p] = 0;
    while (rdy_due[p].size() > target)
      wait_cycles(1);
    rdy_hold[p] = 1;
  endtask

  task automatic expect_tx_frames(int p, int count, string what);
    if (tx_frames_seen[p] != count)
      fail($sformatf("%s: port %0d sent %0d frames, expected %0d", what, p, tx_frames_seen[p], count));
  endtask

  task automatic test_credits();
    int seen;
    int total;
    power_on(CORE_RESET_MIN_NS);

    // TX_CREDIT 1 and two inputs with a one-cell frame each for the same output and VC
    note("one frame credit, two inputs");
    set_route(0, 'h40, 7, 0);
    set_route(2, 'h40, 7, 0);
    open_port(7, 2, 2, 2, 1, 0);
    set_tx_credit(7, 0, 1);
    open_port(1, 2, 2, 2, 1, 8);
    open_port(8, 2, 2, 2, 1, 8);
    rdy_hold[7] = 1;
    rx_mac_on[1] = 1;
    rx_mac_on[8] = 1;
    void'(send(1, 'h40, 0, 0));
    void'(send(8, 'h40, 0, 1 % NUM_VC));
    wait_sent(1, 500);
    wait_sent(8, 500);
    wait_cycles(300);
    expect_tx_frames(7, 1, "before the R_RDY");
    release_rdy(7, 1);
    wait_cycles(300);
    expect_tx_frames(7, 2, "after the R_RDY");
    release_rdy(7, 1);

    // a limit lowered below the count stops new frames until the count falls below it
    note("limit lowered below the count");
    set_tx_credit(7, 0, 3);
    for (int k = 0; k < 3; k++)
      void'(send(1 + 7 * (k % 2), 'h40, 40, 0));
    wait_cycles(400);
    expect_tx_frames(7, 5, "three frames at limit 3");
    set_tx_credit(7, 0, 1);
    void'(send(1, 'h40, 40, 0));
    void'(send(8, 'h40, 40, 1 % NUM_VC));
    wait_cycles(200);
    release_rdy(7, 1);
    wait_cycles(200);
    expect_tx_frames(7, 5, "count 2 at limit 1");
    release_rdy(7, 1);
    wait_cycles(200);
    expect_tx_frames(7, 5, "count 1 at limit 1");
    release_rdy(7, 1);
    wait_cycles(200);
    expect_tx_frames(7, 6, "count 0 at limit 1");
    release_rdy(7, 1);
    wait_cycles(200);
    expect_tx_frames(7, 7, "last frame");
    rdy_hold[7] = 0;
    wait_quiet(16'h0182, 3000);
    check_counters(16'h0182);

    // limit writes under traffic, and in the cycles of a burst of R_RDYs
    note("TX_CREDIT writes under traffic");
    program_load_routes();
    open_port(0, 2, 2, 2, 1, 8);
    open_port(4, 2, 2, 2, 1, 8);
    open_port(12, 2, 2, 2, 1, 8);
    open_port(6, 2, 2, 2, 1, 3);
    rdy_delay[6] = 30;
    for (int p = 0; p < P; p += 4) begin
      gen_dests[p] = 16'h0040;
      gen_mode[p] = GEN_SMALL;
      rx_mac_on[p] = 1;
    end
    gen_dests[8] = 16'h0040;
    gen_mode[8] = GEN_SMALL;
    for (int k = 0; k < 12; k++) begin
      int v;
      int limits[12];
      limits = '{1, 4, 2, 6, 1, 3, 5, 2, 1, 4, 3, 2};
      v = (6 + (k % 4)) % NUM_VC;
      wait_cycles(150);
      if (k % 3 == 2) begin
        rdy_hold[6] = 1;
        wait_cycles(120);
        fork
          begin
            @(posedge reg_req);
            rdy_hold[6] = 0;
          end
          set_tx_credit(6, v, limits[k]);
        join
      end else begin
        set_tx_credit(6, v, limits[k]);
      end
    end
    traffic_off({P{1'b1}});
    set_tx_credit_all(6, 3);
    wait_quiet({P{1'b1}}, 5000);
    check_counters(16'h1151);

    // surplus R_RDYs are counted and do not add credit
    note("surplus R_RDY");
    rdy_due[6].push_back('{cycle, 1 % NUM_VC, 1'b1});
    rdy_due[6].push_back('{cycle, 1 % NUM_VC, 1'b1});
    wait_cycles(100);
    reg_check(sched_addr('h80 + 6));
    set_tx_credit(6, (6 + 3) % NUM_VC, 2);
    rdy_hold[6] = 1;
    seen = tx_frames_seen[6];
    for (int k = 0; k < 4; k++)
      void'(send(12, gen_domain_base + 6, 8 * k, k % NUM_VC));
    wait_sent(12, 1000);
    wait_cycles(400);
    expect_tx_frames(6, seen + 2, "two frames at limit 2 after surplus R_RDYs");
    rdy_hold[6] = 0;
    wait_quiet({P{1'b1}}, 3000);
    check_counters(16'h1040);

    // Frames outstanding on every output and VC, a different count on each, read back while
    // the partners hold their R_RDYs.
    note("TX_OUTSTANDING of every output and VC");
    open_all_ports(8);
    for (int j = 0; j < P; j++)
      rdy_hold[j] = 1;
    total = model.delivered_total;
    for (int j = 0; j < P; j++)
      for (int v = 0; v < NUM_VC; v++) begin
        int p;
        p = load_input(j, v);
        for (int k = 0; k < 1 + (j + 3 * v) % 4; k++) begin
          void'(send(p, gen_domain_base + j, 0, k % NUM_VC));
          total++;
        end
        rx_mac_on[p] = 1;
      end
    wait_delivered(total, 4000);
    wait_cycles(20);
    for (int j = 0; j < P; j++)
      for (int v = 0; v < NUM_VC; v++)
        reg_check(sched_addr('h40 + 4 * j + v));
    for (int j = 0; j < P; j++)
      rdy_hold[j] = 0;
    wait_quiet({P{1'b1}}, 3000);

    // one surplus R_RDY on every output and VC
    note("surplus R_RDY on every output and VC");
    for (int j = 0; j < P; j++)
      for (int v = 0; v < NUM_VC; v++)
        rdy_due[j].push_back('{cycle, v, 1'b1});
    wait_cycles(50);
    for (int j = 0; j < P; j++)
      reg_check(sched_addr('h80 + j));

    // Every output stalled with a four-cell frame of VC w at its head and four cells of VC v
    // behind it. A further frame on VC v must then wait unmatched, so WITHHELD stays where it
    // is, while a further frame on VC w is matched and withheld once a slot.
    for (int v = 0; v < NUM_VC && NUM_VC > 1; v++) begin
      int w;
      bit [31:0] earlier[P];
      bit [31:0] value;
      longint start;
      longint read_at[P];
      int slots;
      w = (v + 1) % NUM_VC;
      note($sformatf("no grant withheld for VC %0d behind a stalled frame of VC %0d", v, w));
      for (int j = 0; j < P; j++)
        void'(send(load_input(j, v), gen_domain_base + j, 40, 0));
      wait_quiet({P{1'b1}}, 2000);
      for (int j = 0; j < P; j++) begin
        tx_ready_mode[j] = TX_LOW;
        void'(send(load_input(j, w), gen_domain_base + j, 220, 0));
      end
      start = cycle;
      while (tx_valid != {P{1'b1}} && cycle - start < 1000)
        wait_cycles(4);
      if (tx_valid != {P{1'b1}})
        fail($sformatf("stalled frames of VC %0d not offered on tx: tx_valid %h", w, tx_valid));
      for (int j = 0; j < P; j++) begin
        void'(send(load_input(j, v), gen_domain_base + j, 220, 0));
        void'(send(load_input(j, v), gen_domain_base + j, 0, 1 % NUM_VC));
      end
      wait_cycles(400);
      for (int j = 0; j < P; j++)
        reg_rd(sched_addr('h90 + j), earlier[j]);
      wait_cycles(100);
      for (int j = 0; j < P; j++) begin
        reg_rd(sched_addr('h90 + j), value);
        if (value != earlier[j])
          fail($sformatf("WITHHELD of port %0d went from %0d to %0d with VC %0d out of cells", j, earlier[j], value, v));
      end
      for (int j = 0; j < P; j++)
        void'(send(load_input(j, w), gen_domain_base + j, 0, 1 % NUM_VC));
      wait_cycles(200);
      for (int j = 0; j < P; j++) begin
        read_at[j] = cycle;
        reg_rd(sched_addr('h90 + j), earlier[j]);
      end
      wait_cycles(100);
      for (int j = 0; j < P; j++) begin
        slots = (cycle - read_at[j]) / 8;
        reg_rd(sched_addr('h90 + j), value);
        if (value < earlier[j] + slots - 2 || value > earlier[j] + slots + 2)
          fail($sformatf("WITHHELD of port %0d went from %0d to %0d in %0d slots with a frame of VC %0d waiting for cells",
                         j, earlier[j], value, slots, w));
      end
      for (int j = 0; j < P; j++)
        tx_ready_mode[j] = TX_HIGH;
      wait_quiet({P{1'b1}}, 3000);
    end
  endtask

  // PORTS
  // Poll PORT_CTRL until link_reset reads 0, and give the start of the last read that found it 1.
  task automatic poll_link_reset(int p, int limit, output longint busy_seen);
    bit [31:0] ctrl;
    longint start;
    start = cycle;
    busy_seen = -1;
    forever begin
      longint asked;
      asked = cycle;
      reg_rd(slice_addr(p, 0), ctrl);
      if (!ctrl[1])
        break;
      busy_seen = asked;
      if (cycle - start > limit) begin
        fail($sformatf("link reset of port %0d not done after %0d cycles", p, limit));
        break;
      end
    end
    note($sformatf("link reset of port %0d done after %0d cycles", p, cycle - start));
  endtask

  // The write is taken, so the link reset is surely under way once its reg_ack is seen.
  task automatic link_reset_start(int p);
    lr_asked_cycle[p] = cycle;
    lr_taken_cycle[p] = 64'h7FFFFFFFFFFF;
    lr_held_end[p] = -1;
    lr_inbound_end[p] = -1;
    lr_inbound_src[p] = -1;
    lr_sure_cycle[p] = 64'h7FFFFFFFFFFF;
    lr_active[p] = 1;
    if (lr_logging == 0) begin
      rdy_taken_log.delete();
      sent_log.delete();
      dropped_log.delete();
    end
    lr_logging++;
    reg_wr(slice_addr(p, 0), 32'h2);
    lr_taken_cycle[p] = cycle;
    lr_sure_cycle[p] = cycle + 2;
  endtask

  // The R_RDY requests of input q that the link reset of port p leaves unexplained, from the write
  // request to the end. A frame sent on another output explains the earliest free request on its
  // rx_vc in the LR_SENT_WINDOW cycles before its last word, and a frame dropped at its checks the
  // earliest in the LR_DROP_WINDOW cycles after its lookup. Items are taken by deadline, so the
  // requests left over are the latest that the events allow, and the latest of them is returned.
  function automatic longint unexplained_rdy(int p, int q, longint last);
    window_t items[$];
    longint rdy_at[$];
    int rdy_vc[$];
    bit used[$];
    longint latest;
    foreach (rdy_taken_log[k])
      if (rdy_taken_log[k].port == q && rdy_taken_log[k].at >= lr_asked_cycle[p] && rdy_taken_log[k].at <= last) begin
        rdy_at.push_back(rdy_taken_log[k].at);
        rdy_vc.push_back(rdy_taken_log[k].vc);
        used.push_back(0);
      end
    foreach (sent_log[k])
      if (sent_log[k].port == q && sent_log[k].at >= lr_asked_cycle[p])
        items.push_back('{sent_log[k].at - LR_SENT_WINDOW, sent_log[k].at, sent_log[k].vc});
    foreach (dropped_log[k])
      if (dropped_log[k].port == q && dropped_log[k].at + LR_DROP_WINDOW >= lr_asked_cycle[p])
        items.push_back('{dropped_log[k].at, dropped_log[k].at + LR_DROP_WINDOW, dropped_log[k].vc});
    items.sort(x) with (x.closes);
    foreach (items[i])
      foreach (rdy_at[k])
        if (!used[k] && rdy_vc[k] == items[i].vc && rdy_at[k] >= items[i].opens && rdy_at[k] <= items[i].closes) begin
          used[k] = 1;
          break;
        end
    latest = -1;
    foreach (rdy_at[k])
      if (!used[k] && rdy_at[k] > latest)
        latest = rdy_at[k];
    return latest;
  endfunction

  // PORT_CTRL.link_reset must read 0 within 300 cycles of the latest of the last word of the frame in
  // receive, the last word on tx of each frame the port was sending to another output, and the R_RDY
  // request of each frame that another input was sending to the port or had queued for it and
  // discarded in the link reset. With none, the 300 cycles count from the write.
  task automatic link_reset_finish(int p, int limit);
    longint busy_seen;
    longint done;
    longint base;
    longint discard_rdy;
    int discard_src;
    int cells[P];
    int tail;
    bit receiving;
    string from;
    poll_link_reset(p, limit, busy_seen);
    done = cycle;
    receiving = rx_cur[p] != null;

    // Inputs holding frames for the port. A discard that began before the end may answer after it,
    // so requests are taken until the longest such frame could have left.
    tail = 0;
    for (int q = 0; q < P; q++) begin
      cells[q] = (q == lr_inbound_src[p]) ? 1 : 0;
      for (int v = 0; v < MAX_VC; v++)
        foreach (model.queues[model.queue_index(q, p, v)][k])
          if (model.frames[model.queues[model.queue_index(q, p, v)][k]].n_cells > cells[q])
            cells[q] = model.frames[model.queues[model.queue_index(q, p, v)][k]].n_cells;
      if (q != p && 8 * cells[q] + 8 > tail)
        tail = 8 * cells[q] + 8;
    end
    wait_cycles(tail + LR_SENT_WINDOW);
    discard_rdy = -1;
    discard_src = -1;
    for (int q = 0; q < P; q++) begin
      longint latest;
      if (q == p || cells[q] == 0)
        continue;
      latest = unexplained_rdy(p, q, done + 8 * cells[q] + 8);
      if (q == lr_inbound_src[p] && latest < 0)
        fail($sformatf("link reset of port %0d done with no R_RDY request on port %0d for the frame it was sending to the port", p, q));
      if (latest > discard_rdy) begin
        discard_rdy = latest;
        discard_src = q;
      end
    end

    base = lr_taken_cycle[p];
    from = "the write";
    if (rx_end_cycle[p] >= lr_asked_cycle[p] && rx_end_cycle[p] > base) begin
      base = rx_end_cycle[p];
      from = "the last word received";
    end
    if (lr_held_end[p] > base) begin
      base = lr_held_end[p];
      from = "the last word sent of a held frame";
    end
    if (lr_inbound_end[p] > base) begin
      base = lr_inbound_end[p];
      from = "the last word received of a frame sent to the port";
    end
    if (discard_rdy > base) begin
      base = discard_rdy;
      from = $sformatf("the R_RDY request on port %0d of a frame discarded for the port", discard_src);
    end
    if (receiving)
      fail($sformatf("link reset of port %0d done before its frame in receive ended", p));
    else if (busy_seen - base > 300)
      fail($sformatf("link reset of port %0d still in progress %0d cycles after %s (cycle %0d), limit 300", p,
                     busy_seen - base, from, base));
    else
      note($sformatf("link reset of port %0d done %0d cycles after %s, last seen in progress %0d after", p,
                     done - base, from, busy_seen - base));
    lr_logging--;
    lr_active[p] = 0;
    model.link_reset_end(p);
    empty_base[p] = 0;
    empty_known[p] = 1;
  endtask

  // Counters of the slice are cleared by a link reset, the limits and the scheduler's counters kept.
  task automatic check_after_link_reset(int p, bit [31:0] withheld);
    bit [31:0] value;
    check_port_counters(p);
    for (int v = 0; v < NUM_VC; v++) begin
      reg_check(slice_addr(p, 4 + v));
      reg_check(sched_addr(4 * p + v));
    end
    reg_rd(slice_addr(p, 'h19), value);
    if (value != 0)
      fail($sformatf("EMPTY_GRANTS of port %0d reads %0d after its link reset", p, value));
    reg_rd(sched_addr('h90 + p), value);
    if (value != withheld)
      fail($sformatf("WITHHELD of port %0d reads %0d after its link reset, %0d before", p, value, withheld));
  endtask

  // A port enabled with no traffic and disabled again must drop rx_ready.
  // Not a sign-off run: it fails on the frozen RTL, whose receive clock gate
  // closes in the cycle the enable falls, before rx_ready is cleared.
  task automatic test_disable_idle();
    power_on(CORE_RESET_MIN_NS);
    program_load_routes();
    open_port(3, 8, 8, 8, 8, 8);
    wait_cycles(200);
    if (!rx_ready[3])
      fail("rx_ready of port 3 is low 200 cycles after the port was enabled");
    set_enable(3, 0);
    wait_cycles(200);
    if (rx_ready[3])
      fail("rx_ready of port 3 is still high 200 cycles after the idle port was disabled");
  endtask

  task automatic test_ports();
    longint start;
    bit [31:0] value;
    bit [31:0] withheld;
    bit [31:0] discards;
    int seen;
    int v;
    power_on(CORE_RESET_MIN_NS);
    program_load_routes();
    open_all_ports(8);

    // frames queued for an output that is disabled are discarded with their R_RDY
    note("frames queued for a disabled output");
    set_tx_credit_all(5, 0);
    rx_mac_on[2] = 1;
    for (int k = 0; k < 3; k++)
      void'(send(2, gen_domain_base + 5, 100 * k, k % NUM_VC));
    wait_sent(2, 1000);
    wait_cycles(100);
    gen_dests[2] = 16'h00C0;
    gen_mode[2] = GEN_SMALL;
    set_enable(5, 0);
    wait_cycles(500);
    traffic_off({P{1'b1}});
    wait_quiet({P{1'b1}}, 3000);
    model.settle_discards(5);
    reg_check(slice_addr(2, 'h10 + CNT_DISCARDED));
    check_idle(5, 1);
    set_tx_credit_all(5, 8);
    set_enable(5, 1);
    check_counters(16'h00E4);

    // disable a port inside a frame in both directions, with traffic everywhere
    note("disable port 9 inside a frame in both directions");
    traffic_on({P{1'b1}}, GEN_WORKLOAD, 864);
    start = cycle;
    while (!(rx_cur[9] != null && rx_word[9] > 20 && rx_word[9] < 200 && tx_words[9].size() > 20 &&
             tx_words[9].size() < 200)) begin
      wait_cycles(1);
      if (cycle - start > 6000) begin
        fail("port 9 never received and sent a frame at the same time");
        break;
      end
    end
    set_enable(9, 0);
    wait_cycles(1500);
    traffic_off({P{1'b1}});
    wait_quiet(16'hFDFF, 4000);
    model.settle_discards(9);
    set_enable(9, 1);
    wait_quiet({P{1'b1}}, 4000);
    check_port_counters(9);
    for (int p = 0; p < P; p++) begin
      reg_check(slice_addr(p, 'h10 + CNT_DISABLED));
      reg_check(slice_addr(p, 'h10 + CNT_DISCARDED));
      reg_check(slice_addr(p, 'h10 + CNT_TX_FRAMES));
    end

    // link reset with frames outstanding on port 10's link and frames in its buffer
    note("link reset of port 10");
    set_tx_credit_all(10, 2);
    set_tx_credit_all(11, 0);
    rdy_hold[10] = 1;
    rx_mac_on[0] = 1;
    rx_mac_on[10] = 1;
    for (int k = 0; k < 3; k++)
      void'(send(0, gen_domain_base + 10, 40 * k, k % NUM_VC));
    void'(send(10, gen_domain_base + 11, 400, 0));
    void'(send(10, gen_domain_base + 11, 40, 1 % NUM_VC));
    wait_sent(0, 1000);
    wait_sent(10, 1000);
    wait_cycles(300);
    reg_check(sched_addr('h40 + 4 * 10 + 2 % NUM_VC));
    link_reset_start(10);
    reg_rd(sched_addr('h90 + 10), withheld);

    // PORT_CTRL writes during the link reset are refused
    reg_wr(slice_addr(10, 0), 32'h1);
    reg_wr(slice_addr(10, 0), 32'h2);
    reg_wr(slice_addr(10, 0), 32'h0);
    reg_rd(slice_addr(10, 0), value);
    if (value != 32'h2)
      fail($sformatf("PORT_CTRL of port 10 reads %h in its link reset after refused writes", value));
    link_reset_finish(10, 600);
    rdy_due[10].delete();
    rdy_hold[10] = 0;
    model.settle_discards(10);
    check_after_link_reset(10, withheld);
    open_port(10, 3, 1, 1, 1, 2);
    set_tx_credit_all(11, 8);
    for (int k = 0; k < 3; k++)
      void'(send(10, gen_domain_base + 12, 60, 0));
    for (int k = 0; k < 4; k++)
      void'(send(1 + k, gen_domain_base + 10, 60 * k, k % NUM_VC));
    for (int k = 1; k < 5; k++)
      rx_mac_on[k] = 1;
    wait_quiet({P{1'b1}}, 5000);
    check_counters(16'h0C1F);

    // a disabled input drains its buffer to an enabled output and then goes idle
    note("disabled input drains to an enabled output");
    v = (7 + 1) % NUM_VC;
    set_tx_credit(7, v, 0);
    rx_mac_on[6] = 1;
    for (int k = 0; k < 3; k++)
      void'(send(6, gen_domain_base + 7, 100 * k, k % NUM_VC));
    wait_sent(6, 1000);
    wait_cycles(100);
    set_enable(6, 0);
    wait_cycles(100);
    reg_rd(slice_addr(6, 1), value);
    if (value[0])
      fail($sformatf("PORT_STATUS of port 6 reads %h while its buffer holds frames", value));
    set_tx_credit(7, v, 8);
    wait_quiet({P{1'b1}}, 3000);
    check_idle(6, 1);
    check_port_counters(6);
    set_enable(6, 1);

    // A frame held in the egress by tx_ready keeps its output from reading idle, long after the
    // scheduler's last grant to it.
    note("frame held in the egress of port 2");
    tx_ready_mode[2] = TX_LOW;
    rx_mac_on[3] = 1;
    void'(send(3, gen_domain_base + 2, 100, 0));
    wait_sent(3, 500);
    wait_cycles(200);
    reg_rd(slice_addr(2, 1), value);
    if (value[0])
      fail($sformatf("PORT_STATUS of port 2 reads %h while its egress holds a frame", value));
    tx_ready_mode[2] = TX_HIGH;
    wait_quiet({P{1'b1}}, 3000);
    check_idle(2, 0);

    // A match withheld for cell credit before its first cell is discarded when its output is
    // disabled, while the frame sent before it goes on normally.
    note("withheld match, then output disabled");
    tx_ready_mode[14] = TX_LOW;
    rx_mac_on[0] = 1;
    rx_mac_on[1] = 1;
    void'(send(0, gen_domain_base + 14, 220, 0));
    wait_sent(0, 500);
    wait_cycles(100);
    reg_rd(sched_addr('h90 + 14), withheld);
    seen = tx_frames_seen[14];
    reg_rd(slice_addr(1, 'h10 + CNT_DISCARDED), discards);
    void'(send(1, gen_domain_base + 14, 100, 0));
    wait_sent(1, 500);
    wait_cycles(100);
    reg_rd(sched_addr('h90 + 14), value);
    if (value <= withheld)
      fail($sformatf("WITHHELD of port 14 went from %0d to %0d, no match withheld before its first cell", withheld,
                     value));
    set_enable(14, 0);
    wait_cycles(50);
    tx_ready_mode[14] = TX_HIGH;
    wait_quiet({P{1'b1}}, 3000);
    expect_tx_frames(14, seen + 1, "withheld match then output disabled");
    reg_rd(slice_addr(1, 'h10 + CNT_DISCARDED), value);
    if (value != discards + 1)
      fail($sformatf("RX_DISCARDED of port 1 went from %0d to %0d, expected one discard", discards, value));
    model.settle_discards(14);
    set_enable(14, 1);

    // an output enabled again during a discard leaves the frame discarded to its end
    note("output enabled again during a discard");
    v = 13 % NUM_VC;
    set_tx_credit(13, v, 0);
    rx_mac_on[2] = 1;
    void'(send(2, gen_domain_base + 13, 2112, 0));
    wait_sent(2, 1000);
    wait_cycles(60);
    seen = tx_frames_seen[13];
    reg_rd(slice_addr(2, 'h10 + CNT_DISCARDED), discards);
    set_enable(13, 0);
    set_tx_credit(13, v, 8);
    set_enable(13, 1);
    if (model.owed[2][0] == 0)
      fail("bench fault: the discard for port 13 had ended before the port was enabled again");
    wait_quiet({P{1'b1}}, 3000);
    expect_tx_frames(13, seen, "output enabled again during a discard");
    reg_rd(slice_addr(2, 'h10 + CNT_DISCARDED), value);
    if (value != discards + 1)
      fail($sformatf("RX_DISCARDED of port 2 went from %0d to %0d, expected one discard", discards, value));
    model.settle_discards(13);
    void'(send(2, gen_domain_base + 13, 400, 0));
    wait_quiet({P{1'b1}}, 3000);
    expect_tx_frames(13, seen + 1, "frame after the discard");

    // Link reset of a port that is sending a frame and receiving one with gaps. tx_valid must
    // stay low from the start, R_RDYs taken in the link reset count nowhere, and the buffer must
    // be whole afterwards.
    note("link reset of port 11 while it sends and receives");
    tx_ready_mode[11] = TX_RANDOM;
    tx_stall_percent[11] = 60;
    rx_rate[11] = 512;
    rdy_hold[11] = 1;
    rx_mac_on[3] = 1;
    rx_mac_on[11] = 1;
    void'(send(3, gen_domain_base + 11, 2112, 0));
    void'(send(11, gen_domain_base + 12, 2112, 0));
    start = cycle;
    while (!(tx_words[11].size() > 20 && rx_cur[11] != null && rx_word[11] > 20)) begin
      wait_cycles(1);
      if (cycle - start > 3000) begin
        fail("port 11 never received and sent a frame at the same time");
        break;
      end
    end
    rdy_due[11].delete();
    link_reset_start(11);
    reg_rd(sched_addr('h90 + 11), withheld);
    reg_wr(slice_addr(11, 0), 32'h1);
    for (int k = 0; k < 3; k++)
      rdy_due[11].push_back('{cycle, k % NUM_VC, 1'b1});
    rdy_hold[11] = 0;
    wait_cycles(20);
    if (rdy_due[11].size() != 0)
      fail($sformatf("%0d R_RDYs not taken by port 11 in its link reset", rdy_due[11].size()));
    rdy_hold[11] = 1;
    link_reset_finish(11, 1500);
    note($sformatf("R_RDY of the frame from port 3 discarded for port 11 requested at %0d", rdy_out_last[3]));
    model.settle_discards(11);
    check_after_link_reset(11, withheld);
    rdy_due[11].delete();
    rdy_hold[11] = 0;
    tx_ready_mode[11] = TX_HIGH;
    rx_rate[11] = 1024;
    open_port(11, 7, 0, 0, 0, 8);
    tx_ready_mode[12] = TX_LOW;
    for (int k = 0; k < 7; k++)
      void'(send(11, gen_domain_base + 12, 2112, 0));
    wait_sent(11, 3000);
    wait_cycles(100);
    reg_check(slice_addr(11, 'h10 + CNT_NOBUF));
    tx_ready_mode[12] = TX_HIGH;
    wait_quiet({P{1'b1}}, 5000);
    check_counters(16'h1808);
  endtask

  // LINK RESET IN TRAFFIC
  // Port 11 and fabric port 13 are each reset while every port sends and receives. PORT_CTRL.link_reset
  // must read 0 within 300 cycles of the latest of the events that the interface names. The link reset
  // of an idle input follows, in the same run (link_reset_idle_sweep).
  task automatic test_link_reset();
    int ports[2];
    bit [31:0] withheld;
    longint start;
    ports = '{11, 13};
    power_on(CORE_RESET_MIN_NS);
    program_load_routes();
    open_all_ports(8);
    traffic_on({P{1'b1}}, GEN_MIXED, 864);
    wait_cycles(1500);
    foreach (ports[k]) begin
      int p;
      p = ports[k];
      note($sformatf("link reset of port %0d in traffic", p));
      start = cycle;
      while (!(rx_cur[p] != null && rx_word[p] > 8 && tx_words[p].size() > 8)) begin
        wait_cycles(1);
        if (cycle - start > 4000) begin
          fail($sformatf("port %0d never received and sent a frame at the same time", p));
          break;
        end
      end
      rdy_hold[p] = 1;
      link_reset_start(p);
      reg_rd(sched_addr('h90 + p), withheld);
      link_reset_finish(p, 3000);
      model.settle_discards(p);
      rdy_due[p].delete();
      rdy_hold[p] = 0;
      check_after_link_reset(p, withheld);
      open_port(p, 2, 2, 2, 1, 8);
      wait_cycles(1000);
    end
    traffic_off({P{1'b1}});
    wait_quiet({P{1'b1}}, 8000);
    check_counters({P{1'b1}});
    // the link reset of an idle input, swept over the slot, in the same run
    link_reset_idle_sweep();
    check_counters({P{1'b1}});
  endtask

  // LINK RESET OF AN IDLE INPUT
  // A 5-word frame from idle input 1 to output 6, and the link reset of port 1 written 1 to 3 clk_reg
  // cycles after it, at every phase of the slot, because the write meets the scheduler's first request
  // capture of the frame at only a few of these offsets. From the write on, the partner of output 6
  // gives 48 R_RDYs that it does not owe, one a cycle. The frame is either sent whole or discarded
  // without a grant, so EMPTY_GRANTS of port 1 reads 0 after the link reset, TX_CREDIT_ERR of output 6
  // rises by 48 and no frame stays outstanding there. Ports 1 and 6 must be open with their routes.
  task automatic link_reset_idle_sweep();
    localparam int SURPLUS = 48;
    bit [31:0] withheld;
    bit [31:0] err_before;
    bit [31:0] value;
    rx_mac_on[1] = 1;
    for (int lead = 1; lead <= 3; lead++)
      for (int phase = 0; phase < 8; phase++) begin
        note($sformatf("link reset of idle port 1, frame sent at phase %0d, write %0d clk_reg cycles later", phase,
                       lead));
        reg_rd(sched_addr('h80 + 6), err_before);
        @(negedge clk_reg);
        while ((cycle - core_release_cycle) % 8 != phase)
          @(negedge clk_reg);
        void'(send(1, gen_domain_base + 6, 0, 0));
        repeat (lead - 1) @(negedge clk_reg);
        for (int k = 0; k < SURPLUS; k++)
          rdy_due[6].push_back('{cycle + k, 0, 1'b1});
        link_reset_start(1);
        reg_rd(sched_addr('h90 + 1), withheld);
        link_reset_finish(1, 1000);
        model.settle_discards(1);
        check_after_link_reset(1, withheld);
        open_port(1, 2, 2, 2, 1, 8);
        wait_quiet({P{1'b1}}, 2000);
        reg_rd(sched_addr('h80 + 6), value);
        if (value[15:0] - err_before[15:0] != 16'(SURPLUS))
          fail($sformatf("TX_CREDIT_ERR of port 6 rose by %0d over %0d R_RDYs not owed (phase %0d, lead %0d)",
                         16'(value[15:0] - err_before[15:0]), SURPLUS, phase, lead));
        for (int v = 0; v < NUM_VC; v++) begin
          reg_rd(sched_addr('h40 + 4 * 6 + v), value);
          if (value != 0)
            fail($sformatf("TX_OUTSTANDING of port 6, VC %0d reads %0d after the link reset of port 1", v, value));
        end
      end
  endtask

  task automatic test_link_reset_idle();
    power_on(CORE_RESET_MIN_NS);
    program_load_routes();
    open_all_ports(8);
    link_reset_idle_sweep();
    check_counters({P{1'b1}});
  endtask

  // BUFFER
  // Link memory slots. In every slice, port 1 receives 5-word frames back to back, stored and bad-CRC in turn, while
  // ports 0, 2 and 3 receive bad-CRC 5-word frames, one every 10 cycles from the same cycle. Their
  // lookups then take the route table's slots ahead of every other lookup of port 1, which is
  // answered 8 cycles after its word 4, and the next one 5 cycles after. Every output is stalled, so
  // a stored frame is appended to a queue that holds frames and leaves its link write pending. At
  // one phase of the slot a pending link write and the return of a bad frame's cell then wait for
  // the same free cycle of the link memory. The rounds start at every phase. Every stored frame
  // must leave whole, and the counters must agree.
  task automatic test_buffer();
    localparam int PAIRS = 4;
    xbar_frame f;
    power_on(CORE_RESET_MIN_NS);
    program_load_routes();
    for (int p = 0; p < P; p++) begin
      open_port(p, 48, 8, 8, 8, 8);
      tx_ready_mode[p] = TX_LOW;
      rx_mac_on[p] = 1;
    end

    // fill the egress of every output first, so that no queue of port 1 is read from
    for (int p = 1; p < P; p += 4)
      for (int k = 0; k < 6; k++)
        void'(send(p, gen_domain_base + (p + 4) % P, 0, 0));
    for (int p = 1; p < P; p += 4)
      wait_sent(p, 1000);
    wait_cycles(100);

    for (int offset = 0; offset < 8; offset++) begin
      for (int p = 0; p < P; p++) begin
        int domain;
        domain = gen_domain_base + (p + 4) % P;
        rx_held_back[p] = 0;
        for (int k = 0; k < 2 * PAIRS; k++) begin
          next_id++;
          if (p % 4 == 1 && k % 2 == 0)
            f = make_frame(next_id, p, domain, 0, 0, sof_word(next_id), eof_word(next_id));
          else
            f = make_frame(next_id, p, domain, 0, 1 % NUM_VC, sof_word(next_id), eof_word(next_id), 0, 1);
          if (k == 0)
            f.gap_before = offset;
          else if (p % 4 != 1)
            f.gap_before = 5;
          rx_q[p].push_back(f);
          if (p % 4 != 1 && k == PAIRS - 1)
            break;
        end
      end
      for (int p = 0; p < P; p++)
        wait_sent(p, 2000);
      for (int p = 0; p < P; p++)
        expect_back_to_back(p, $sformatf("start at %0d", offset));
      wait_cycles(20);
    end
    for (int p = 0; p < P; p++)
      tx_ready_mode[p] = TX_HIGH;
    wait_quiet({P{1'b1}}, 6000);
    check_counters({P{1'b1}});

    // A queue of 140 frames, held by a frame credit of 0 and then sent in order, so that its count of
    // frames not started passes 128 on the way up and down.
    note("140 frames in one queue");
    set_route(0, 'h40, 1, 0);
    set_rx_credit(3, 150, 8, 8, 8);
    set_tx_credit(1, 0, 0);
    for (int k = 0; k < 140; k++)
      void'(send(3, 'h40, 0, 0));
    wait_sent(3, 2000);
    wait_cycles(50);
    reg_check(slice_addr(3, 'h10 + CNT_FRAMES));
    set_tx_credit(1, 0, 8);
    wait_quiet({P{1'b1}}, 3000);
    check_counters(16'h000A);

    // The receive partners take no R_RDY request for a while, with several requests owed on each
    // VC. Each request must wait on offer until it is taken, and every one must come out.
    note("R_RDY requests held back by the partners");
    for (int p = 0; p < P; p++) begin
      rdy_out_stall_percent[p] = 100;
      for (int k = 0; k < 6; k++) begin
        next_id++;
        f = make_frame(next_id, p, gen_domain_base + (p + 4) % P, 8 * k, k % NUM_VC, sof_word(next_id),
                       eof_word(next_id), 0, 1);
        rx_q[p].push_back(f);
      end
    end
    for (int p = 0; p < P; p++)
      wait_sent(p, 1000);
    wait_cycles(100);
    for (int p = 0; p < P; p++)
      rdy_out_stall_percent[p] = 50;
    wait_quiet({P{1'b1}}, 3000);
    check_counters({P{1'b1}});
  endtask

  // RESET OF THE CORE
  task automatic test_reset_core();
    bit [31:0] value;
    bit err;
    bit aborted;
    longint start;
    power_on(CORE_RESET_MIN_NS);
    program_load_routes();
    open_all_ports(8);
    traffic_on({P{1'b1}}, GEN_MIXED, 864);
    wait_cycles(1500);

    // core reset alone in traffic, then an access in the first clk_reg cycle after it
    note("core reset alone in traffic");
    core_reset(CORE_RESET_MIN_NS);
    reg_access(0, {4'h1, 12'(gen_domain_base + 3)}, 0, value, err, aborted);
    if (err || aborted || value != 0)
      fail($sformatf("route read in the first cycle after the core reset gave %h, reg_error %0d", value, err));
    if (cycle < core_release_cycle + INIT_CYCLES)
      fail("register access answered during initialization");
    reg_wr(TOP_SCRATCH, 32'h1234ABCD);
    reg_rd(TOP_SCRATCH, value);
    if (value != 32'h1234ABCD)
      fail($sformatf("SCRATCH reads %h", value));
    reg_check(TOP_ID);
    for (int p = 0; p < P; p++)
      check_idle(p, 1);
    check_counters(16'h8421);

    // frames before their route is written are dropped as invalid routes
    note("frames from the first cycle receive opens, before their route");
    set_rx_credit(0, 2, 2, 2, 1);
    open_port(1, 2, 2, 2, 1, 8);
    for (int k = 0; k < 12; k++)
      void'(send(0, gen_domain_base + 1, 0, k % NUM_VC));
    rx_mac_on[0] = 1;
    set_enable(0, 1);
    set_route(0, gen_domain_base + 1, 1, 1 % NUM_VC);
    wait_quiet(16'h0003, 3000);
    reg_rd(slice_addr(0, 'h10 + CNT_ROUTE), value);
    note($sformatf("%0d frames dropped before their route was written", value));
    if (value == 0)
      fail("no frame counted as an invalid route before the route was written");
    check_counters(16'h0003);

    // every port enabled again and traffic everywhere
    note("all ports again");
    program_load_routes();
    open_all_ports(8);
    traffic_on({P{1'b1}}, GEN_MIXED, 864);
    wait_cycles(2000);
    traffic_off({P{1'b1}});
    wait_quiet({P{1'b1}}, 5000);
    check_counters(16'h4211);
  endtask

  // RESET OF THE REGISTER PORT
  task automatic test_reset_reg();
    bit [31:0] value;
    bit [31:0] old_value;
    bit err;
    bit aborted;
    power_on(CORE_RESET_MIN_NS);
    program_load_routes();
    open_all_ports(8);
    traffic_on({P{1'b1}}, GEN_MIXED, 864);

    // register map under traffic
    note("register map");
    reg_check(TOP_ID);
    reg_check(TOP_STATUS);
    reg_wr(TOP_SCRATCH, 32'hA5A55A5A);
    reg_rd(TOP_SCRATCH, value);
    if (value != 32'hA5A55A5A)
      fail($sformatf("SCRATCH reads %h", value));
    reg_wr(TOP_SCRATCH, 32'h5A5AA5A5);
    reg_rd(TOP_SCRATCH, value);
    if (value != 32'h5A5AA5A5)
      fail($sformatf("SCRATCH reads %h", value));
    reg_check(16'h6000);
    reg_check(16'hF123);
    reg_check(16'h5003);
    reg_check(16'h0200);
    reg_check(16'h0102);
    reg_check(16'h111A);
    reg_check(16'h2148);
    reg_check(16'h40A0);
    reg_wr(16'h7000, 32'h1);
    reg_wr(TOP_ID, 32'h0);
    reg_check(TOP_ID);
    reg_wr({4'h2, 12'h0FE}, 32'hFFFFFFFF);
    reg_check({4'h2, 12'h0FE});
    reg_wr(slice_addr(13, 5), 32'hFFFFFF01);
    reg_check(slice_addr(13, 5));
    reg_wr(sched_addr(4 * 13 + 1), 32'hFFFFFF08);
    reg_check(sched_addr(4 * 13 + 1));
    reg_wr(slice_addr(13, 0), 32'h3);
    reg_check(slice_addr(13, 0));

    // register reset alone in an access, then an access in the first cycle after it
    note("register reset alone in traffic");
    reg_rd(TOP_SCRATCH, old_value);
    fork
      reg_access(1, TOP_SCRATCH, 32'h0F0F0F0F, value, err, aborted);
      begin
        repeat (2) @(negedge clk_reg);
        reg_reset(REG_RESET_MIN_NS);
      end
    join
    reg_rd(TOP_SCRATCH, value);
    if (value != old_value && value != 32'h0F0F0F0F)
      fail($sformatf("SCRATCH reads %h after a register reset in its write", value));
    reg_reset(REG_RESET_MIN_NS);
    reg_check(TOP_ID);
    for (int p = 0; p < P; p += 5)
      reg_check({4'(p / 4), 12'(gen_domain_base + p)});
    for (int j = 0; j < P; j += 3)
      reg_check(sched_addr(4 * j));
    reg_check(slice_addr(6, 0));
    wait_cycles(1500);
    traffic_off({P{1'b1}});
    wait_quiet({P{1'b1}}, 5000);

    // writes to read-only registers change nothing
    note("read-only registers");
    reg_wr(slice_addr(3, 'h10), 32'hFFFF);
    reg_wr(slice_addr(3, 'h18), 32'h0);
    reg_wr(sched_addr('h40 + 4 * 3 + 1), 32'hFF);
    reg_wr(sched_addr('h80 + 3), 32'h55);
    reg_wr(slice_addr(3, 1), 32'h0);
    check_counters(16'h2088);
  endtask

  // RESETS ACROSS THE REGISTER BRIDGE
  task automatic test_reset_bridge();
    bit [31:0] value;
    bit [31:0] known;
    bit [31:0] pattern;
    bit err;
    bit aborted;
    power_on(CORE_RESET_MIN_NS);

    // register reset alone at each cycle of a transfer
    note("register reset alone at each cycle of a write");
    reg_rd(TOP_SCRATCH, known);
    for (int k = 0; k < 12; k++) begin
      pattern = 32'h13570000 + k;
      fork
        reg_access(1, TOP_SCRATCH, pattern, value, err, aborted);
        begin
          repeat (k) @(negedge clk_reg);
          reg_reset(REG_RESET_MIN_NS);
        end
      join
      reg_rd(TOP_SCRATCH, value);
      if (value != known && value != pattern)
        fail($sformatf("SCRATCH reads %h after a register reset at cycle %0d of a write", value, k));
      known = value;
    end
    reg_check(TOP_ID);

    // core reset alone at each cycle of a transfer
    note("core reset alone at each cycle of a read");
    for (int k = 0; k < 12; k++) begin
      fork
        reg_access(0, TOP_ID, 0, value, err, aborted);
        begin
          repeat (k) @(negedge clk_reg);
          core_reset(CORE_RESET_MIN_NS);
        end
      join
      if (aborted)
        fail($sformatf("read caught by a core reset at cycle %0d got no reg_ack", k));
      else if (err && value != 0)
        fail($sformatf("failed read at cycle %0d returned %h", k, value));
      else if (!err && value != 32'h4A580000 + NUM_VC)
        fail($sformatf("read at cycle %0d of a core reset returned %h", k, value));
      wait_initialized();
    end
    reg_check(TOP_SCRATCH);
    reg_rd(TOP_SCRATCH, value);
    if (value != 0)
      fail($sformatf("SCRATCH reads %h after a core reset", value));

    // A write caught by a core reset is answered after the reset and writes nothing, so SCRATCH
    // reads its reset value whatever the answer.
    note("core reset alone at each cycle of a write");
    for (int k = 0; k < 12; k++) begin
      reg_wr(TOP_SCRATCH, 32'h2468ACE0);
      fork
        reg_access(1, TOP_SCRATCH, 32'h97530000 + k, value, err, aborted);
        begin
          wait (reg_req);
          repeat (k) @(negedge clk_reg);
          core_reset(CORE_RESET_MIN_NS);
        end
      join
      if (aborted)
        fail($sformatf("write caught by a core reset at cycle %0d got no reg_ack", k));
      else if (err && reg_ack_time < core_release_time)
        fail($sformatf("write caught by a core reset at cycle %0d was answered before the reset ended", k));
      wait_initialized();
      reg_rd(TOP_SCRATCH, value);
      if (value != 0)
        fail($sformatf("SCRATCH reads %h after a core reset at cycle %0d of a write (reg_error %0d)", value, k, err));
    end

    // after a register reset inside an access, the next access gets its own answer
    note("register reset alone at each cycle of a route read, then a read of SCRATCH");
    set_route(2, 'h33, 9, 0);
    reg_wr(TOP_SCRATCH, 32'h0BADF00D);
    for (int k = 0; k < 12; k++) begin
      fork
        reg_access(0, {4'h2, 12'h033}, 0, value, err, aborted);
        begin
          wait (reg_req);
          repeat (k) @(negedge clk_reg);
          reg_reset(REG_RESET_MIN_NS);
        end
      join
      reg_access(0, TOP_SCRATCH, 0, value, err, aborted);
      if (aborted || err || value != 32'h0BADF00D)
        fail($sformatf("SCRATCH read after a register reset at cycle %0d of a route read gave %h, reg_error %0d", k,
                       value, err));
    end

    // both resets together inside a write, then a short run of traffic
    note("both resets together");
    fork
      reg_access(1, TOP_SCRATCH, 32'hCAFE0001, value, err, aborted);
      begin
        repeat (3) @(negedge clk_reg);
        fork
          core_reset(CORE_RESET_MIN_NS);
          reg_reset(REG_RESET_MIN_NS);
        join
      end
    join
    wait_initialized();
    reg_check(TOP_ID);
    reg_rd(TOP_SCRATCH, value);
    if (value != 0)
      fail($sformatf("SCRATCH reads %h after both resets", value));
    set_route(0, 'h40, 13, 0);
    set_route(3, 'h40, 2, 1 % NUM_VC);
    open_port(2, 2, 2, 2, 1, 8);
    open_port(13, 2, 2, 2, 1, 8);
    rx_mac_on[2] = 1;
    rx_mac_on[13] = 1;
    for (int k = 0; k < 6; k++) begin
      void'(send(2, 'h40, 100 * k, k % NUM_VC));
      void'(send(13, 'h40, 36 * k, k % NUM_VC));
    end
    wait_quiet(16'h2004, 4000);
    check_counters(16'h2004);
  endtask

  // MODEL CHECKS ON BAD INPUT
  // Each scoreboard check is fed a fault once, in a model of its own, and must flag it.
  function automatic void expect_caught(xbar_model probe, ref int seen, input string what);
    if (probe.errors == seen)
      fail($sformatf("scoreboard missed a fault: %s", what));
    seen = probe.errors;
  endfunction

  function automatic void model_self_test();
    xbar_model probe;
    xbar_frame a;
    xbar_frame b;
    bit [63:0] words[$];
    int seen;
    probe = new(NUM_VC);
    probe.notes_left = -1;
    seen = 0;
    probe.route[0][7] = 32'h80000003;
    probe.port_en[3] = 1;
    for (int v = 0; v < NUM_VC; v++) begin
      probe.rx_credit[0][v] = 4;
      probe.tx_limit[3][v] = 1;
    end

    probe.rdy_out(0, 0);
    expect_caught(probe, seen, "surplus R_RDY");
    probe.tx_start(3, 0);
    probe.tx_start(3, 0);
    expect_caught(probe, seen, "frame credit overrun");

    a = make_frame(32'hF0000001, 0, 7, 40, 0, 32'hBCB55656, 32'hBC95D5D5);
    probe.rx_start(0, a);
    probe.rx_lookup(0, a);
    words.delete();
    foreach (a.words[w])
      words.push_back(a.words[w]);
    words[4] = ~words[4];
    void'(probe.tx_frame(3, 0, words, a.half));
    expect_caught(probe, seen, "corrupted word");
    void'(probe.tx_frame(3, 0, words, a.half));
    expect_caught(probe, seen, "frame delivered twice");
    words[2] = 64'h1;
    void'(probe.tx_frame(3, 0, words, a.half));
    expect_caught(probe, seen, "unknown frame");

    a = make_frame(32'hF0000002, 0, 7, 40, 0, 32'hBCB55656, 32'hBC95D5D5);
    b = make_frame(32'hF0000005, 0, 7, 40, 0, 32'hBCB55656, 32'hBC95D5D5);
    probe.rx_start(0, a);
    probe.rx_lookup(0, a);
    probe.rx_start(0, b);
    probe.rx_lookup(0, b);
    words.delete();
    foreach (b.words[w])
      words.push_back(b.words[w]);
    void'(probe.tx_frame(3, 0, words, b.half));
    expect_caught(probe, seen, "frames of one queue out of order");

    a = make_frame(32'hF0000003, 0, 7, 40, 1 % NUM_VC, 32'hBCB55656, 32'hBC95D5D5);
    probe.rx_start(0, a);
    probe.rx_lookup(0, a);
    words.delete();
    foreach (a.words[w])
      words.push_back(a.words[w]);
    void'(probe.tx_frame(2, 0, words, a.half));
    expect_caught(probe, seen, "frame on the wrong port");
    a = make_frame(32'hF0000004, 0, 7, 40, 0, 32'hBCB55656, 32'hBC95D5D5);
    probe.rx_start(0, a);
    probe.rx_lookup(0, a);
    probe.settle_discards(3);
    expect_caught(probe, seen, "frame never delivered");
  endfunction

  // MAIN
  initial begin
    real limit_us;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rx_valid = '0;
    rx_data = '0;
    rx_last = '0;
    rx_half = '0;
    rx_error = '0;
    rx_vc = '0;
    tx_ready = '0;
    rdy_out_ready = '0;
    rdy_in_valid = '0;
    rdy_in_vc = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    reg_cycle = 0;
    core_assert_cycle = 1;
    core_assert_time = 0;
    core_release_time = 0;
    reg_ack_time = 0;
    core_release_cycle = 1 << 30;
    core_ready_cycle = 1 << 30;
    core_in_reset = 1;
    reg_in_reset = 1;
    judging = 0;
    reg_abort = 0;
    next_id = 0;
    rng_state = 32'h2545F491;
    win_start = 0;
    win_end = 0;
    turns_on = 0;
    payload_gbps = 0.0;
    credit_loop_cycles = 0;
    lr_logging = 0;
    gen_domain_base = 'h80;
    for (int p = 0; p < P; p++) begin
      rx_cur[p] = null;
      rx_word[p] = 0;
      rx_rate[p] = 1024;
      rx_pace[p] = 0;
      rx_gap[p] = 0;
      rx_gap_left[p] = 0;
      rx_mac_on[p] = 0;
      rx_frames_sent[p] = 0;
      rx_held_back[p] = 0;
      rx_start_cycle[p] = 0;
      lr_active[p] = 0;
      lr_sure_cycle[p] = 0;
      lr_asked_cycle[p] = 0;
      lr_taken_cycle[p] = 0;
      lr_held_end[p] = -1;
      lr_inbound_end[p] = -1;
      lr_inbound_src[p] = -1;
      rx_end_cycle[p] = 0;
      enable_stable_cycle[p] = 0;
      gen_mode[p] = GEN_OFF;
      gen_count[p] = 0;
      gen_dests[p] = others(p);
      gen_last_dest[p] = p;
      tx_frame_vc[p] = 0;
      tx_ready_mode[p] = TX_HIGH;
      tx_stall_percent[p] = 0;
      tx_frame_ref[p] = null;
      tx_frames_seen[p] = 0;
      tx_payload[p] = 0;
      tx_record[p] = 0;
      rdy_delay[p] = 20;
      rdy_hold[p] = 0;
      rdy_out_stall_percent[p] = 0;
      rdy_out_last[p] = 0;
      empty_base[p] = 0;
      empty_known[p] = 0;
    end
    model = new(NUM_VC);
    period_ns = 0.9345;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9345;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", rng_state))
      rng_state = rng_state | 1;
    limit_us = 120.0;
    fork
      begin
        #(limit_us * 1us);
        $display("ERROR: watchdog after %0.0f us in test %s", limit_us, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("[0] %s: clk_core period %0.4f ns, NUM_VC %0d", test_name, period_ns, NUM_VC);
    model_self_test();
    case (test_name)
      "workload": test_workload();
      "credit_loop": test_credit_loop();
      "frames": test_frames();
      "errors": test_errors();
      "credits": test_credits();
      "ports": test_ports();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_bridge": test_reset_bridge();
      "disable_idle": test_disable_idle();
      "link_reset": test_link_reset();
      "link_reset_idle": test_link_reset_idle();
      "buffer": test_buffer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (model.errors == 0) begin
      $display("[%0d] %s: %0d frames delivered, no errors", cycle, test_name, model.delivered_total);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
