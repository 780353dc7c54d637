`timescale 1ps/1ps

module tb_xbar_sched;

`include "xbar_params.vh"

  localparam integer NV = NUM_VC;
  localparam integer LOOP_LIMIT = 17;   // credit return to grant, word 0 by T+29

  // CLOCK AND DUT
  reg clk = 1'b0;
  always #467 clk = ~clk;

  reg                  rst_n = 1'b0;
  reg  [256*NV-1:0]    req_wait = '0;
  reg  [256*NV-1:0]    req_two = '0;
  reg  [256*NV-1:0]    req_one = '0;
  reg  [15:0]          req_last = '0;
  wire [15:0]          gnt_valid;
  wire [63:0]          gnt_out;
  wire [31:0]          gnt_vc;
  wire [15:0]          gnt_discard;
  reg  [15:0]          gnt_empty = '0;
  reg  [15:0]          crd_cell_free = '0;
  reg  [31:0]          crd_cell_vc = '0;
  reg  [15:0]          crd_read_start = '0;
  reg  [31:0]          crd_start_vc = '0;
  reg  [15:0]          crd_frame_free = '0;
  reg  [31:0]          crd_frame_vc = '0;
  reg  [15:0]          crd_port_en = '0;
  reg  [15:0]          crd_port_rst = '0;
  wire [15:0]          crd_port_idle;
  wire [15:0]          crd_out_en;
  wire [15:0]          xsel_valid;
  wire [63:0]          xsel_in;
  reg                  rb_req = 1'b0;
  reg                  rb_write = 1'b0;
  reg  [11:0]          rb_addr = '0;
  reg  [31:0]          rb_wdata = '0;
  wire                 rb_ack;
  wire [31:0]          rb_rdata;
  wire                 rb_error;
  wire [3:0]           scan_out;

  xbar_sched dut (
    .clk_core       (clk),
    .rst_n          (rst_n),
    .req_wait       (req_wait),
    .req_two        (req_two),
    .req_one        (req_one),
    .req_last       (req_last),
    .gnt_valid      (gnt_valid),
    .gnt_out        (gnt_out),
    .gnt_vc         (gnt_vc),
    .gnt_discard    (gnt_discard),
    .gnt_empty      (gnt_empty),
    .crd_cell_free  (crd_cell_free),
    .crd_cell_vc    (crd_cell_vc),
    .crd_read_start (crd_read_start),
    .crd_start_vc   (crd_start_vc),
    .crd_frame_free (crd_frame_free),
    .crd_frame_vc   (crd_frame_vc),
    .crd_port_en    (crd_port_en),
    .crd_port_rst   (crd_port_rst),
    .crd_port_idle  (crd_port_idle),
    .crd_out_en     (crd_out_en),
    .xsel_valid     (xsel_valid),
    .xsel_in        (xsel_in),
    .rb_req         (rb_req),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata),
    .rb_error       (rb_error),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  typedef struct {
    int vc;
    int words;
    int frame_last;
    int ready;        // cycle in which word 0 may leave
  } cell_t;

  typedef struct {
    int cycle;
    int in;
    int out;
    int vc;
    int discard;
    int first;
    int empty;
  } grant_t;

  int errors = 0;
  int cycle = 0;
  int reset_cycle = 0;
  int in_reset = 1;

  // slice model: frames not started (negative length: the slice finds no cell)
  int queue_frames [16][16][4][$];
  int active [16];
  int active_out [16];
  int active_vc [16];
  int cells_left [16];
  int out_active [16];
  int out_owner [16];
  int update_phase = 1;

  // egress and link partner model
  cell_t egress [16][$];
  int egress_word [16];
  int occupancy [16][4];
  int tx_ready [16];
  int rrdy_due [16][4][$];
  int rrdy_delay = 10;
  int rrdy_hold = 0;
  int frame_words_last = 8;

  // credit model
  int outstanding [16][4];
  int limit_now [16][4];
  int limit_prev [16][4];
  int limit_change [16][4];
  int credit_err [16];
  int empty_due [16];
  int expect_empty = 0;
  int empties = 0;
  int last_grant_cycle [16];
  int last_grant_any = 0;

  // link reset drain of the slice: an input in link reset has its queues
  // cleared once the scheduler has reported it idle for 4 cycles in a row,
  // and must get no grant after that
  int idle_run [16];
  int drained [16];

  // forced credit pins from a scenario
  int force_read_start = -1;
  int force_rrdy_cycle = -1;
  int force_rrdy_out = 0;
  int force_rrdy_vc = 0;

  grant_t grants [$];

  // xsel expectation per output: input of the slot's grant, or -1
  int xsel_slot [16][3];

  function automatic int phase_of(int c);
    phase_of = (c - reset_cycle) % 8;
  endfunction

  task automatic fail(string what);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic int limit_in_force(int j, int v);
    if (cycle - limit_change[j][v] < 64 && limit_prev[j][v] > limit_now[j][v])
      limit_in_force = limit_prev[j][v];
    else
      limit_in_force = limit_now[j][v];
  endfunction

  // REQUEST BITS FROM THE MODEL
  task automatic drive_request_bits();
    int i;
    int j;
    int v;
    int index;
    for (i = 0; i < 16; i++) begin
      for (j = 0; j < 16; j++) begin
        for (v = 0; v < NV; v++) begin
          index = (i*16 + j)*NV + v;
          req_wait[index] <= (queue_frames[i][j][v].size() >= 1);
          req_two[index] <= (queue_frames[i][j][v].size() >= 2);
          req_one[index] <= (queue_frames[i][j][v].size() >= 1) &&
                            (queue_frames[i][j][v][0] == 1 || queue_frames[i][j][v][0] == -1);
        end
      end
      req_last[i] <= active[i] && cells_left[i] == 1;
    end
  endtask

  // GRANT TAKEN BY THE SLICE MODEL
  task automatic take_grant(int i, int j, int v, int discard);
    grant_t g;
    cell_t c;
    int length;
    int first;
    int last;
    first = 0;
    last = 0;
    g.cycle = cycle;
    g.in = i;
    g.out = j;
    g.vc = v;
    g.discard = discard;
    g.empty = 0;

    if (active[i]) begin
      if (active_out[i] != j || active_vc[i] != v)
        fail($sformatf("input %0d got output %0d VC %0d inside its frame to %0d/%0d", i, j, v, active_out[i], active_vc[i]));
      cells_left[i]--;
      last = (cells_left[i] == 0);
      if (last)
        active[i] = 0;
    end else if (queue_frames[i][j][v].size() == 0) begin
      g.empty = 1;
    end else begin
      length = queue_frames[i][j][v].pop_front();
      if (length < 0) begin
        g.empty = 1;
      end else begin
        first = 1;
        cells_left[i] = length - 1;
        last = (cells_left[i] == 0);
        active[i] = !last;
        active_out[i] = j;
        active_vc[i] = v;
      end
    end
    g.first = first;

    if (g.empty) begin
      empties++;
      if (!expect_empty)
        fail($sformatf("grant to input %0d output %0d VC %0d found no cell", i, j, v));
      empty_due[i] = cycle + 3;
      if (!discard)
        xsel_slot[j][0] = i;
    end else begin
      // frames of one output never interleave
      if (out_active[j] && out_owner[j] != i)
        fail($sformatf("output %0d granted to input %0d inside a frame of input %0d", j, i, out_owner[j]));
      if (!out_active[j] && !first)
        fail($sformatf("output %0d got a later cell of input %0d without its first", j, i));
      out_active[j] = !last;
      out_owner[j] = i;

      if (!discard) begin
        if (first) begin
          outstanding[j][v]++;
          if (outstanding[j][v] > limit_in_force(j, v))
            fail($sformatf("output %0d VC %0d started frame %0d over its limit %0d", j, v, outstanding[j][v], limit_in_force(j, v)));
        end
        occupancy[j][v]++;
        if (occupancy[j][v] > 4)
          fail($sformatf("egress of output %0d VC %0d holds %0d cells", j, v, occupancy[j][v]));
        c.vc = v;
        c.words = last ? frame_words_last : 8;
        c.frame_last = last;
        c.ready = cycle + 12;
        egress[j].push_back(c);
        xsel_slot[j][0] = i;
      end
    end

    last_grant_cycle[i] = cycle;
    last_grant_any = cycle;
    last_grant_cycle[j] = cycle;
    grants.push_back(g);
  endtask

  // CYCLE MODEL
  reg [15:0] out_en_seen = '0;
  reg [15:0] idle_seen = '0;
  int idle_rise [16];
  int i;
  int j;
  int v;
  int phase_now;
  int expect_in;
  int word;

  always @(posedge clk) begin
    if (in_reset) begin
      gnt_empty <= '0;
      crd_cell_free <= '0;
      crd_read_start <= '0;
      crd_frame_free <= '0;
    end else begin
      phase_now = phase_of(cycle);

      // grants only in phase 0
      if (gnt_valid != 16'd0 && phase_now != 0)
        fail($sformatf("grant %h in slot phase %0d", gnt_valid, phase_now));

      // R_RDYs of this cycle count held_before the grants of this cycle
      for (j = 0; j < 16; j++) begin
        if (crd_frame_free[j] && !crd_port_rst[j]) begin
          v = crd_frame_vc[2*j +: 2];
          if (v >= NV || outstanding[j][v] == 0)
            credit_err[j]++;
          else
            outstanding[j][v]--;
        end
      end

      // shift the xsel history at the start of every slot
      if (phase_now == 0) begin
        for (j = 0; j < 16; j++) begin
          xsel_slot[j][2] = xsel_slot[j][1];
          xsel_slot[j][1] = xsel_slot[j][0];
          xsel_slot[j][0] = -1;
        end
        update_phase = $urandom_range(7, 1);
      end

      for (i = 0; i < 16; i++) begin
        if (gnt_valid[i] && drained[i])
          fail($sformatf("grant to input %0d output %0d after the drain of its link reset", i, gnt_out[4*i +: 4]));
        if (gnt_valid[i])
          take_grant(i, gnt_out[4*i +: 4], gnt_vc[2*i +: 2], gnt_discard[i]);
      end

      // the drain of a link reset, after the grants of this cycle
      for (i = 0; i < 16; i++) begin
        if (!crd_port_rst[i]) begin
          idle_run[i] = 0;
          drained[i] = 0;
        end else if (!crd_port_idle[i]) begin
          idle_run[i] = 0;
        end else begin
          idle_run[i]++;
          if (idle_run[i] >= 4 && !drained[i]) begin
            drained[i] = 1;
            for (j = 0; j < 16; j++)
              for (v = 0; v < 4; v++)
                queue_frames[i][j][v].delete();
          end
        end
      end

      // xsel of the grant issued 5 to 12 cycles ago
      for (j = 0; j < 16; j++) begin
        if (phase_now >= 5)
          expect_in = xsel_slot[j][0];
        else
          expect_in = xsel_slot[j][1];
        if (expect_in < 0 && xsel_valid[j])
          fail($sformatf("xsel_valid of output %0d without a grant", j));
        if (expect_in >= 0 && (!xsel_valid[j] || xsel_in[4*j +: 4] != expect_in))
          fail($sformatf("xsel of output %0d is %0d/%0d, expected input %0d", j, xsel_valid[j], xsel_in[4*j +: 4], expect_in));
      end

      // idle only without a frame or a recent grant
      for (j = 0; j < 16; j++) begin
        if (crd_port_idle[j] && (active[j] || out_active[j] || cycle - last_grant_cycle[j] <= 24))
          fail($sformatf("port %0d idle with a frame or a grant %0d cycles ago", j, cycle - last_grant_cycle[j]));
      end

      // egress reads, one word a cycle in arrival order
      crd_read_start <= '0;
      crd_cell_free <= '0;
      for (j = 0; j < 16; j++) begin
        if (crd_port_rst[j]) begin
          egress[j].delete();
          egress_word[j] = 0;
          for (v = 0; v < 4; v++) begin
            occupancy[j][v] = 0;
            rrdy_due[j][v].delete();
            outstanding[j][v] = 0;
          end
        end else if (tx_ready[j] && egress[j].size() > 0) begin
          word = egress_word[j];
          if (cycle >= egress[j][0].ready + word) begin
            if (word == 0) begin
              crd_read_start[j] <= 1'b1;
              crd_start_vc[2*j +: 2] <= egress[j][0].vc[1:0];
            end
            if (word == egress[j][0].words - 1) begin
              crd_cell_free[j] <= 1'b1;
              crd_cell_vc[2*j +: 2] <= egress[j][0].vc[1:0];
              occupancy[j][egress[j][0].vc]--;
              if (egress[j][0].frame_last)
                rrdy_due[j][egress[j][0].vc].push_back(cycle + rrdy_delay);
              void'(egress[j].pop_front());
              egress_word[j] = 0;
            end else begin
              egress_word[j] = word + 1;
            end
          end
        end
      end

      if (force_read_start >= 0 && phase_of(cycle + 1) == 3) begin
        crd_read_start[force_read_start] <= 1'b1;
        crd_start_vc[2*force_read_start +: 2] <= 2'd0;
      end

      // link partner, one R_RDY a cycle per output
      crd_frame_free <= '0;
      for (j = 0; j < 16; j++) begin
        if (force_rrdy_cycle == cycle + 1 && force_rrdy_out == j) begin
          crd_frame_free[j] <= 1'b1;
          crd_frame_vc[2*j +: 2] <= force_rrdy_vc[1:0];
        end else if (!rrdy_hold) begin
          for (v = 0; v < NV; v++) begin
            if (rrdy_due[j][v].size() > 0 && rrdy_due[j][v][0] <= cycle + 1) begin
              void'(rrdy_due[j][v].pop_front());
              crd_frame_free[j] <= 1'b1;
              crd_frame_vc[2*j +: 2] <= v[1:0];
              break;
            end
          end
        end
      end

      for (i = 0; i < 16; i++)
        gnt_empty[i] <= (empty_due[i] == cycle + 1);

      if (phase_of(cycle + 1) == update_phase)
        drive_request_bits();

      if (crd_out_en != out_en_seen)
        fail($sformatf("crd_out_en %h, expected %h", crd_out_en, out_en_seen));
    end
    for (j = 0; j < 16; j++)
      if (crd_port_idle[j] && !idle_seen[j])
        idle_rise[j] = cycle;
    idle_seen <= crd_port_idle;
    out_en_seen <= crd_port_en;
    cycle = cycle + 1;
  end

  // SCENARIO HELPERS
  task automatic tick(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic rb_access(int write, int addr, int data, output int rdata, output int error);
    int waited;
    rb_req = 1'b1;
    rb_write = write[0];
    rb_addr = addr[11:0];
    rb_wdata = data;
    @(negedge clk);
    rb_req = 1'b0;
    waited = 0;
    while (!rb_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        fail($sformatf("no rb_ack for address %h", addr));
        break;
      end
    end
    rdata = rb_rdata;
    error = rb_error;
    @(negedge clk);
  endtask

  task automatic set_limit(int j, int v, int value);
    int rdata;
    int error;
    limit_prev[j][v] = limit_now[j][v];
    limit_now[j][v] = value;
    limit_change[j][v] = cycle;
    rb_access(1, 4*j + v, value, rdata, error);
    if (error)
      fail($sformatf("TX_CREDIT %0d/%0d write refused", j, v));
  endtask

  task automatic read_reg(int addr, output int value);
    int error;
    rb_access(0, addr, 0, value, error);
    if (error)
      fail($sformatf("read of %h refused", addr));
  endtask

  task automatic expect_reg(int addr, int value, string name);
    int got;
    read_reg(addr, got);
    if (got != value)
      fail($sformatf("%s reads %0d, expected %0d", name, got, value));
  endtask

  task automatic add_frame(int i, int j, int v, int cells);
    queue_frames[i][j][v].push_back(cells);
  endtask

  function automatic int model_busy();
    int i;
    int j;
    int v;
    model_busy = 0;
    for (i = 0; i < 16; i++) begin
      if (active[i] || egress[i].size() > 0)
        model_busy = 1;
      for (j = 0; j < 16; j++)
        for (v = 0; v < NV; v++)
          if (queue_frames[i][j][v].size() > 0 || rrdy_due[i][v].size() > 0)
            model_busy = 1;
    end
  endfunction

  task automatic drain(int timeout, string name);
    int waited;
    waited = 0;
    while (model_busy() || cycle - last_grant_any < 40) begin
      tick(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s did not drain in %0d cycles", name, timeout));
        break;
      end
    end
    // the last R_RDY reaches the counters two cycles after its pin
    tick(4);
  endtask

  // all queued frames granted, egress may still hold cells
  task automatic settle(int timeout, string name);
    int waited;
    int pending;
    waited = 0;
    pending = 1;
    while (pending || cycle - last_grant_any < 40) begin
      pending = 0;
      for (int a = 0; a < 16; a++) begin
        if (active[a])
          pending = 1;
        for (int b = 0; b < 16; b++)
          for (int c = 0; c < NV; c++)
            if (queue_frames[a][b][c].size() > 0)
              pending = 1;
      end
      tick(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s did not settle in %0d cycles", name, timeout));
        break;
      end
    end
  endtask

  // R_RDY of a held frame in the same cycle as a limit write
  task automatic rrdy_with_write(int j, int v, int value);
    int rdata;
    int error;
    force_rrdy_out = j;
    force_rrdy_vc = v;
    force_rrdy_cycle = cycle + 1;
    void'(rrdy_due[j][v].pop_front());
    limit_prev[j][v] = limit_now[j][v];
    limit_now[j][v] = value;
    limit_change[j][v] = cycle;
    tick(1);
    rb_access(1, 4*j + v, value, rdata, error);
  endtask

  task automatic check_counters(string name);
    int j;
    int v;
    int got;
    for (j = 0; j < 16; j++) begin
      for (v = 0; v < NV; v++) begin
        read_reg(12'h040 + 4*j + v, got);
        if (got != outstanding[j][v])
          fail($sformatf("%s: TX_OUTSTANDING %0d/%0d reads %0d, model %0d", name, j, v, got, outstanding[j][v]));
      end
      read_reg(12'h080 + j, got);
      if (got != (credit_err[j] & 16'hffff))
        fail($sformatf("%s: TX_CREDIT_ERR %0d reads %0d, model %0d", name, j, got, credit_err[j]));
    end
  endtask

  // grants of one output since a given log index
  function automatic int count_grants(int from, int in, int out);
    int k;
    count_grants = 0;
    for (k = from; k < grants.size(); k++)
      if ((in < 0 || grants[k].in == in) && (out < 0 || grants[k].out == out))
        count_grants++;
  endfunction

  task automatic check_back_to_back(int from, int out, int expected, string name);
    int k;
    int seen;
    int previous;
    seen = 0;
    previous = -1;
    for (k = from; k < grants.size(); k++) begin
      if (grants[k].out == out) begin
        if (previous >= 0 && grants[k].cycle != previous + 8)
          fail($sformatf("%s: grant at %0d follows %0d, not in the next slot", name, grants[k].cycle, previous));
        previous = grants[k].cycle;
        seen++;
      end
    end
    if (seen != expected)
      fail($sformatf("%s: %0d grants to output %0d, expected %0d", name, seen, out, expected));
  endtask

  task automatic wait_grant(int from, int in, int out, int timeout, output int at);
    int waited;
    waited = 0;
    at = -1;
    while (at < 0) begin
      for (int k = from; k < grants.size(); k++) begin
        if (grants[k].in == in && grants[k].out == out) begin
          at = grants[k].cycle;
          break;
        end
      end
      if (at < 0) begin
        tick(1);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("no grant %0d to %0d in %0d cycles", in, out, timeout));
          break;
        end
      end
    end
  endtask

  task automatic wait_phase(int p);
    while (phase_of(cycle) != p)
      tick(1);
  endtask

  // SCENARIOS
  task automatic do_reset();
    in_reset = 1;
    rst_n = 1'b0;
    crd_port_en = '0;
    crd_port_rst = '0;
    for (int a = 0; a < 16; a++) begin
      active[a] = 0;
      out_active[a] = 0;
      egress[a].delete();
      egress_word[a] = 0;
      tx_ready[a] = 1;
      credit_err[a] = 0;
      empty_due[a] = -1;
      idle_run[a] = 0;
      drained[a] = 0;
      last_grant_cycle[a] = -100;
      for (int b = 0; b < 3; b++)
        xsel_slot[a][b] = -1;
      for (int b = 0; b < 4; b++) begin
        occupancy[a][b] = 0;
        outstanding[a][b] = 0;
        limit_now[a][b] = 0;
        limit_prev[a][b] = 0;
        limit_change[a][b] = -1000;
        rrdy_due[a][b].delete();
        for (int c = 0; c < 16; c++)
          queue_frames[a][c][b].delete();
      end
    end
    tick(4);
    rst_n = 1'b1;
    tick(1);

    // rst_n is registered where it enters, so slot phase 0 is the second
    // cycle with rst_n high
    reset_cycle = cycle;
    in_reset = 0;
  endtask

  task automatic scenario_registers();
    int value;
    int error;
    expect_reg(12'h000, 0, "TX_CREDIT reset");
    set_limit(3, NV - 1, 8'hA5);
    expect_reg(12'h000 + 4*3 + NV - 1, 8'hA5, "TX_CREDIT 3/last VC");
    rb_access(1, 12'h000 + 4*3 + NV - 1, 32'hFFFF_FF07, value, error);
    limit_now[3][NV - 1] = 7;
    expect_reg(12'h000 + 4*3 + NV - 1, 7, "TX_CREDIT upper bits");
    rb_access(0, 12'h0A0, 0, value, error);
    if (!error || value != 0)
      fail("unmapped read not refused");
    rb_access(1, 12'h041, 1, value, error);
    if (!error)
      fail("write to TX_OUTSTANDING not refused");
    rb_access(1, 12'h095, 1, value, error);
    if (!error)
      fail("write to WITHHELD not refused");
    rb_access(0, 12'h800, 0, value, error);
    if (!error)
      fail("read of 0x800 not refused");
    if (NV < 4) begin
      rb_access(1, 12'h003, 9, value, error);
      if (error)
        fail("write to a missing VC refused");
      rb_access(0, 12'h003, 0, value, error);
      if (error || value != 0)
        fail("missing VC does not read 0");
    end
    expect_reg(12'h095, 0, "WITHHELD reset");
    expect_reg(12'h08F, 0, "TX_CREDIT_ERR reset");
    if (crd_port_idle != 16'hffff)
      fail("ports not idle after reset");
  endtask

  task automatic all_limits(int value);
    for (int a = 0; a < 16; a++)
      for (int b = 0; b < NV; b++)
        set_limit(a, b, value);
  endtask

  // O1: one-cell frames back to back, and 1-, 2- and 3-cell frames
  task automatic scenario_one_cell();
    int from;
    from = grants.size();
    for (int k = 0; k < 6; k++) begin
      add_frame(0, 5, 0, 1);
      add_frame(1, 5, 0, 1);
    end
    drain(600, "O1 one-cell");
    check_back_to_back(from, 5, 12, "O1 one-cell");
    for (int k = from + 1; k < grants.size(); k++)
      if (grants[k].out == 5 && grants[k].in == grants[k-1].in)
        fail("O1: one-cell frames held their output");
    from = grants.size();
    for (int k = 0; k < 3; k++) begin
      add_frame(3, 5, 0, 1);
      add_frame(3, 5, 0, 2);
      add_frame(3, 5, 0, 3);
    end
    drain(600, "O1 mixed");
    check_back_to_back(from, 5, 18, "O1 mixed");
  endtask

  // O2: a lone 3-cell frame empties its queue, more than four times
  task automatic scenario_lone_frame();
    int from;
    int vc;
    vc = (NV > 1) ? 1 : 0;
    for (int k = 0; k < 6; k++) begin
      from = grants.size();
      tick($urandom_range(9, 1));
      add_frame(2, 9, vc, 3);
      drain(400, "O2 lone");
      if (count_grants(from, 2, 9) != 3)
        fail($sformatf("O2: lone 3-cell frame got %0d grants", count_grants(from, 2, 9)));
    end
    from = grants.size();
    for (int k = 0; k < 8; k++)
      add_frame(2, 9, vc, 3);
    drain(800, "O2 full rate");
    check_back_to_back(from, 9, 24, "O2 full rate");
  endtask

  // O3: four one-cell frames fill the VC, tx_ready rises at each phase
  task automatic scenario_credit_loop();
    int from;
    int at;
    int rise;
    int value;
    int held_before;
    int worst;
    worst = 0;
    for (int p = 0; p < 8; p++) begin
      tx_ready[5] = 0;
      for (int k = 0; k < 4; k++)
        add_frame(4, 5, 0, 1);
      settle(300, "O3 fill");
      add_frame(6, 5, 0, 1);
      tick(40);
      from = grants.size();
      wait_phase(p);
      rise = cycle;
      tx_ready[5] = 1;
      wait_grant(from, 6, 5, 100, at);
      if (at - rise > worst)
        worst = at - rise;
      if (at - rise > LOOP_LIMIT)
        fail($sformatf("O3: new frame granted %0d cycles after tx_ready rose in phase %0d", at - rise, p));
      drain(300, "O3 release");
    end
    $display("O3: worst grant %0d cycles after tx_ready, word 0 at T+%0d", worst, worst + 12);

    // a held frame stalls on cell credit and is withheld
    read_reg(12'h095, held_before);
    tx_ready[5] = 0;
    add_frame(4, 5, 0, 10);
    add_frame(6, 5, 0, 1);
    tick(120);
    read_reg(12'h095, value);
    if (value - held_before < 8)
      fail($sformatf("O3: %0d grants withheld while the egress stalled", value - held_before));
    from = grants.size();
    rise = cycle;
    tx_ready[5] = 1;
    wait_grant(from, 4, 5, 100, at);
    if (at - rise > LOOP_LIMIT)
      fail($sformatf("O3: held frame resumed %0d cycles after tx_ready", at - rise));
    drain(600, "O3 held");
    if (count_grants(from, 6, 5) != 1)
      fail("O3: the waiting frame was not sent after the held one");
  endtask

  // one-cell frame A then two-cell frame B on one queue, with a competitor
  task automatic scenario_one_then_two();
    int from;
    int vc;
    vc = (NV > 2) ? 2 : 0;
    from = grants.size();
    add_frame(7, 3, vc, 1);
    add_frame(7, 3, vc, 2);
    add_frame(8, 3, vc, 1);
    drain(300, "one then two");
    if (count_grants(from, 7, 3) != 3 || count_grants(from, 8, 3) != 1)
      fail("one then two: wrong grant count");
  endtask

  // VCs of one pair take turns
  task automatic scenario_vc_turns();
    int from;
    int seen;
    int previous;
    from = grants.size();
    for (int k = 0; k < 3; k++)
      for (int b = 0; b < NV; b++)
        add_frame(11, 7, b, 1);
    drain(400, "VC turns");
    seen = 0;
    previous = -1;
    for (int k = from; k < grants.size(); k++) begin
      if (grants[k].out == 7) begin
        if (NV > 1 && grants[k].vc == previous)
          fail($sformatf("VC turns: VC %0d granted twice in a row", previous));
        previous = grants[k].vc;
        seen++;
      end
    end
    if (seen != 3*NV)
      fail($sformatf("VC turns: %0d grants, expected %0d", seen, 3*NV));
  endtask

  // limit 1, two inputs with one-cell frames for one output and VC
  task automatic scenario_limit_one();
    int from;
    int first_at;
    int second_at;
    set_limit(10, 0, 1);
    first_at = 0;
    second_at = 0;
    rrdy_delay = 80;
    from = grants.size();
    add_frame(0, 10, 0, 1);
    add_frame(1, 10, 0, 1);
    tick(60);
    if (count_grants(from, -1, 10) != 1)
      fail("limit 1: both frames started without an R_RDY");
    expect_reg(12'h040 + 4*10, 1, "TX_OUTSTANDING limit 1");
    drain(400, "limit 1");
    for (int k = from; k < grants.size(); k++)
      if (grants[k].out == 10) begin
        if (first_at == 0)
          first_at = grants[k].cycle;
        else
          second_at = grants[k].cycle;
      end
    if (second_at - first_at < 80 + 12)
      fail($sformatf("limit 1: second frame %0d cycles after the first", second_at - first_at));
    rrdy_delay = 10;
    set_limit(10, 0, 8);
  endtask

  // limit write in the same cycle as an R_RDY
  task automatic scenario_limit_write();
    int from;
    int vc;
    vc = (NV > 1) ? 1 : 0;
    set_limit(11, vc, 2);
    rrdy_hold = 1;
    add_frame(0, 11, vc, 1);
    add_frame(1, 11, vc, 1);
    add_frame(2, 11, vc, 1);
    add_frame(3, 11, vc, 1);
    tick(80);
    expect_reg(12'h040 + 4*11 + vc, 2, "TX_OUTSTANDING held_before the write");

    // lower to 1 with an R_RDY in the same cycle: count 1, nothing starts
    from = grants.size();
    rrdy_with_write(11, vc, 1);
    tick(60);
    if (count_grants(from, -1, 11) != 0)
      fail("limit write: a frame started at count 1 and limit 1");
    expect_reg(12'h040 + 4*11 + vc, 1, "TX_OUTSTANDING after R_RDY and write");

    // raise to 3 with an R_RDY in the same cycle: count 0, three may start
    rrdy_with_write(11, vc, 3);
    tick(80);
    if (count_grants(from, -1, 11) != 2)
      fail($sformatf("limit write: %0d frames started after raising the limit", count_grants(from, -1, 11)));
    expect_reg(12'h040 + 4*11 + vc, 2, "TX_OUTSTANDING after raising the limit");
    rrdy_hold = 0;
    drain(400, "limit write");
    set_limit(11, vc, 8);
  endtask

  // surplus R_RDY, alone and beside a start
  task automatic scenario_surplus();
    int from;
    int at;
    force_rrdy_out = 12;
    force_rrdy_vc = 0;
    force_rrdy_cycle = cycle + 2;
    tick(4);
    expect_reg(12'h08C, 1, "TX_CREDIT_ERR after a surplus R_RDY");
    expect_reg(12'h040 + 4*12, 0, "TX_OUTSTANDING after a surplus R_RDY");
    if (NV < 4) begin
      force_rrdy_vc = 3;
      force_rrdy_cycle = cycle + 2;
      tick(4);
      expect_reg(12'h08C, 2, "TX_CREDIT_ERR for a missing VC");
    end

    // R_RDY at count 0 in the cycle of a frame start
    from = grants.size();
    wait_phase(0);
    force_rrdy_vc = 0;
    force_rrdy_cycle = cycle + 16;
    add_frame(3, 12, 0, 1);
    wait_grant(from, 3, 12, 40, at);
    if (at != force_rrdy_cycle)
      fail($sformatf("surplus: start at %0d, R_RDY at %0d", at, force_rrdy_cycle));
    tick(4);
    expect_reg(12'h040 + 4*12, 1, "TX_OUTSTANDING after a start beside an R_RDY");
    drain(200, "surplus");
    check_counters("surplus");
  endtask

  // disabled output: frame in progress finishes, then discard grants
  task automatic scenario_disabled();
    int from;
    int discards;
    from = grants.size();
    crd_port_en[13] = 1'b0;
    tick(2);
    add_frame(2, 13, 0, 3);
    add_frame(2, 13, 0, 1);
    drain(300, "disabled");
    discards = 0;
    for (int k = from; k < grants.size(); k++)
      if (grants[k].out == 13) begin
        if (!grants[k].discard)
          fail("disabled output got a normal grant");
        discards++;
      end
    if (discards != 4)
      fail($sformatf("disabled output: %0d discard grants, expected 4", discards));
    expect_reg(12'h040 + 4*13, 0, "TX_OUTSTANDING of a disabled output");

    // disable in mid-frame
    from = grants.size();
    add_frame(3, 14, 0, 6);
    add_frame(3, 14, 0, 2);
    wait_grant(from, 3, 14, 100, discards);
    add_frame(4, 14, 0, 2);
    tick(10);
    crd_port_en[14] = 1'b0;
    drain(400, "disable mid-frame");
    discards = 0;
    for (int k = from; k < grants.size(); k++)
      if (grants[k].out == 14)
        discards += grants[k].discard;
    if (discards != 4 || count_grants(from, -1, 14) != 10)
      fail($sformatf("disable mid-frame: %0d discard grants of %0d, expected 4 of 10", discards, count_grants(from, -1, 14)));

    // a disabled input drains its buffer, an input in link reset waits
    from = grants.size();
    crd_port_en[2] = 1'b0;
    add_frame(2, 6, 0, 2);
    drain(300, "disabled input");
    if (count_grants(from, 2, 6) != 2)
      fail("disabled input did not drain its frame");
    crd_port_en[2] = 1'b1;
    from = grants.size();
    crd_port_en[9] = 1'b0;
    crd_port_rst[9] = 1'b1;
    add_frame(9, 6, 0, 2);
    tick(80);
    if (count_grants(from, 9, -1) != 0)
      fail("input in link reset was matched");
    // the link reset clears the port's queues
    queue_frames[9][6][0].delete();
    tick(10);
    crd_port_rst[9] = 1'b0;
    crd_port_en[9] = 1'b1;

    // the fate of a withheld first cell is decided when it issues
    from = grants.size();
    tx_ready[8] = 0;
    for (int k = 0; k < 4; k++)
      add_frame(4, 8, 0, 1);
    settle(300, "stall output 8");
    add_frame(6, 8, 0, 1);
    tick(20);
    force_read_start = 8;
    tick(30);
    if (count_grants(from, 6, 8) != 0)
      fail("withheld first cell issued without credit");
    crd_port_en[8] = 1'b0;
    tick(20);
    if (count_grants(from, 6, 8) != 1 || !grants[grants.size() - 1].discard)
      fail("withheld first cell not discarded after the disable");
    force_read_start = -1;
    crd_port_en[8] = 1'b1;
    tx_ready[8] = 1;
    drain(300, "output 8");
    crd_port_en[13] = 1'b1;
    crd_port_en[14] = 1'b1;
    tick(2);
  endtask

  // link reset of an output with a held frame in progress
  task automatic scenario_port_reset();
    int from;
    int discards;
    int at;
    int vc;
    vc = NV - 1;
    from = grants.size();
    add_frame(5, 15, vc, 10);
    add_frame(6, 15, vc, 2);
    wait_grant(from, 5, 15, 100, at);
    tick(20);
    crd_port_en[15] = 1'b0;
    crd_port_rst[15] = 1'b1;
    tick(4);
    force_rrdy_out = 15;
    force_rrdy_vc = vc;
    force_rrdy_cycle = cycle + 1;
    drain(400, "port reset");
    discards = 0;
    for (int k = from; k < grants.size(); k++)
      if (grants[k].out == 15)
        discards += grants[k].discard;
    if (discards < 8)
      fail($sformatf("port reset: %0d discard grants, expected at least 8", discards));
    expect_reg(12'h040 + 4*15 + vc, 0, "TX_OUTSTANDING in link reset");
    expect_reg(12'h08F, 0, "TX_CREDIT_ERR of R_RDYs in link reset");

    // idle 25 cycles after the last grant
    at = idle_rise[15] - last_grant_cycle[15];
    if (!crd_port_idle[15] || at != 25)
      fail($sformatf("port 15 idle %0d cycles after its last grant, expected 25", at));
    crd_port_rst[15] = 1'b0;
    crd_port_en[15] = 1'b1;
    tick(4);

    // credits are back at their reset values
    from = grants.size();
    tx_ready[15] = 0;
    add_frame(5, 15, vc, 6);
    tick(100);
    if (count_grants(from, 5, 15) != 4)
      fail($sformatf("after link reset: %0d cells sent into a stopped egress, expected 4", count_grants(from, 5, 15)));
    tx_ready[15] = 1;
    drain(300, "after link reset");
    check_counters("port reset");
  endtask

  // L1: link reset of idle input 1 written d cycles after a one-cell frame to
  // output 6 is queued at slot phase a. The frame must be sent whole or
  // dropped by the drain without a grant; a grant after the drain, or one
  // that finds no cell, is an error of the cycle model.
  int l1_cases = 0;
  int l1_sent = 0;

  task automatic link_reset_idle(int a, int d);
    int from;
    int waited;
    string name;
    name = $sformatf("L1 frame at phase %0d, link reset %0d cycles later", a, d);
    wait_phase(a);
    from = grants.size();
    add_frame(1, 6, 0, 1);
    tick(d);
    crd_port_en[1] = 1'b0;
    crd_port_rst[1] = 1'b1;
    waited = 0;
    while (!drained[1] && waited < 200) begin
      tick(1);
      waited++;
    end
    if (!drained[1])
      fail($sformatf("%s: input 1 not idle for 4 cycles in %0d cycles of link reset", name, waited));
    tick(40);
    if (count_grants(from, 1, 6) > 1)
      fail($sformatf("%s: %0d grants for a one-cell frame", name, count_grants(from, 1, 6)));
    l1_sent += count_grants(from, 1, 6);
    crd_port_rst[1] = 1'b0;
    tick(1);
    crd_port_en[1] = 1'b1;
    tick(4);
    drain(300, name);
    l1_cases++;
  endtask

  task automatic scenario_link_reset_idle();
    for (int a = 0; a < 8; a++)
      for (int d = 0; d < 24; d++)
        link_reset_idle(a, d);
    check_counters("L1");
    $display("L1: %0d cases, %0d frames sent before the drain", l1_cases, l1_sent);
  endtask

  // grant that finds no cell
  task automatic scenario_empty();
    int from;
    from = grants.size();
    expect_empty = 1;
    queue_frames[9][4][0].push_back(-3);
    add_frame(10, 4, 0, 1);
    drain(200, "empty grant");
    expect_empty = 0;
    if (empties != 1)
      fail($sformatf("%0d empty grants, expected 1", empties));
    if (count_grants(from, 9, 4) != 1 || count_grants(from, 10, 4) != 1)
      fail("empty grant: match not released");
    empties = 0;
    check_counters("empty grant");
  endtask

  // random traffic against the model
  task automatic scenario_random(int cycles, int with_disable);
    int sent;
    int queued;
    int a;
    int b;
    int c;
    int cells;
    int pick;
    for (a = 0; a < 16; a++)
      for (b = 0; b < NV; b++)
        set_limit(a, b, $urandom_range(6, 1));
    sent = 0;
    for (int t = 0; t < cycles; t++) begin
      for (a = 0; a < 16; a++) begin
        queued = 0;
        for (b = 0; b < 16; b++)
          for (c = 0; c < NV; c++)
            queued += queue_frames[a][b][c].size();
        if (queued < 6 && $urandom_range(99, 0) < 4) begin
          pick = $urandom_range(99, 0);
          if (pick < 60)
            cells = $urandom_range(3, 1);
          else if (pick < 90)
            cells = $urandom_range(10, 4);
          else
            cells = $urandom_range(34, 11);
          b = $urandom_range(15, 0);
          c = $urandom_range(NV - 1, 0);
          add_frame(a, b, c, cells);
          sent++;
        end
        if ($urandom_range(99, 0) < 3)
          tx_ready[a] = !tx_ready[a];
        if (!tx_ready[a] && $urandom_range(99, 0) < 10)
          tx_ready[a] = 1;
      end
      rrdy_delay = $urandom_range(100, 4);
      frame_words_last = $urandom_range(8, 1);
      if (with_disable && $urandom_range(999, 0) < 3) begin
        a = $urandom_range(15, 12);
        crd_port_en[a] = !crd_port_en[a];
      end
      if ($urandom_range(999, 0) < 2) begin
        set_limit($urandom_range(15, 0), $urandom_range(NV - 1, 0), $urandom_range(6, 1));
        t = t + 4;
      end else begin
        tick(1);
      end
    end
    crd_port_en = 16'hffff;
    for (a = 0; a < 16; a++)
      tx_ready[a] = 1;
    drain(40000, "random");
    check_counters("random");
    $display("random: %0d frames offered, %0d grants in all", sent, grants.size());
  endtask

  // F1: match formed while output 9 was disabled or in link reset, with its
  // enable register rising in phase rise of the capture slot (8 is after the
  // issue). The frame credit was never checked, so every cell of the frame
  // must be a discard.
  int capture_cycle = -1;
  int f1_cases = 0;
  int f1_discards = 0;

  task automatic enable_before_issue(int variant, int rise, int iteration);
    int out;
    int in;
    int vc;
    int link_reset;
    int from;
    int at;
    int waited;
    int discards;
    string kind;
    string name;
    out = 9;
    in = 3;
    vc = (NV > 1) ? 1 : 0;
    link_reset = (variant == 2);
    case (variant)
      0: kind = "disabled, no frame credit";
      1: kind = "disabled, no frame or cell credit";
      default: kind = "link reset, limit 0";
    endcase
    if (rise == 8)
      name = $sformatf("F1 %s, enable after the issue, iteration %0d", kind, iteration);
    else
      name = $sformatf("F1 %s, enable in phase %0d, iteration %0d", kind, rise, iteration);

    // arbiter pointers at zero, so the lowest input and output win
    do_reset();
    crd_port_en = 16'hffff;
    set_limit(4, vc, 8);
    set_limit(5, vc, 8);

    // credits of output 9 used up, or held by its link reset
    if (link_reset) begin
      crd_port_en[out] = 1'b0;
      crd_port_rst[out] = 1'b1;
    end else begin
      set_limit(out, vc, 1);
      rrdy_hold = 1;
      tx_ready[out] = (variant == 0);
      add_frame(15, out, vc, (variant == 0) ? 1 : 4);
      settle(200, name);
      crd_port_en[out] = 1'b0;
    end
    tick(4);

    // Inputs 0 and 1 take outputs 4 and 5 in the earlier iterations, so
    // that input 3 meets output 9 in the iteration asked for.
    wait_phase(0);
    capture_cycle = cycle + 8;
    from = grants.size();
    add_frame(in, out, vc, 3);
    if (iteration >= 2) begin
      add_frame(1, 5, vc, 1);
      add_frame(1, out, vc, 1);
    end
    if (iteration == 3) begin
      add_frame(0, 4, vc, 1);
      add_frame(0, 5, vc, 1);
      add_frame(0, out, vc, 1);
    end

    // the enable follows the end of a link reset by one cycle, as in the slice
    if (link_reset) begin
      tick(capture_cycle + rise - 2 - cycle);
      crd_port_rst[out] = 1'b0;
    end
    tick(capture_cycle + rise - 1 - cycle);
    crd_port_en[out] = 1'b1;

    if (rise == 0) begin
      // formed on an enabled output, so its credits hold the frame back
      tick(48);
      if (count_grants(from, in, out) != 0)
        fail($sformatf("%s: frame matched without credit", name));
      if (link_reset)
        set_limit(out, vc, 1);
      tx_ready[out] = 1;
      rrdy_hold = 0;
    end else begin
      wait_grant(from, in, out, 40, at);
      if (at != capture_cycle + 8)
        fail($sformatf("%s: first grant at cycle %0d, expected %0d", name, at, capture_cycle + 8));
    end

    // the earlier matches of the capture slot
    at = 0;
    for (int k = from; k < grants.size(); k++)
      if (grants[k].cycle == capture_cycle + 8 && grants[k].in <= 1 && grants[k].out == 4 + grants[k].in)
        at++;
    if (at != iteration - 1)
      fail($sformatf("%s: %0d of inputs 0 and 1 matched in the capture slot, expected %0d", name, at, iteration - 1));

    waited = 0;
    while (count_grants(from, in, out) < 3 && waited < 600) begin
      tick(1);
      waited++;
    end
    discards = 0;
    for (int k = from; k < grants.size(); k++)
      if (grants[k].in == in && grants[k].out == out)
        discards += grants[k].discard;
    if (count_grants(from, in, out) != 3 || discards != ((rise == 0) ? 0 : 3))
      fail($sformatf("%s: %0d discard grants of %0d, expected %0d of 3", name, discards,
                     count_grants(from, in, out), (rise == 0) ? 0 : 3));
    f1_cases++;
    f1_discards += discards;

    if (rise != 0) begin
      expect_reg(12'h040 + 4*out + vc, link_reset ? 0 : 1, {name, ": TX_OUTSTANDING"});
      expect_reg(12'h090 + out, 0, {name, ": WITHHELD"});
    end
    tx_ready[out] = 1;
    rrdy_hold = 0;
    set_limit(out, vc, 8);
    drain(1000, name);
    check_counters(name);
  endtask

  task automatic scenario_enable_before_issue();
    for (int variant = 0; variant < 3; variant++)
      for (int rise = 0; rise <= 8; rise++)
        for (int iteration = 1; iteration <= 3; iteration++)
          enable_before_issue(variant, rise, iteration);
    $display("F1: %0d cases, %0d discard grants", f1_cases, f1_discards);
  endtask

  // RUN
  int seed;
  int value;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("seed %0d, NUM_VC %0d", seed, NV);

    do_reset();
    scenario_registers();
    all_limits(8);
    crd_port_en = 16'hffff;
    tick(4);

    scenario_one_cell();
    scenario_lone_frame();
    scenario_credit_loop();
    scenario_one_then_two();
    scenario_vc_turns();
    scenario_limit_one();
    scenario_limit_write();
    scenario_surplus();
    scenario_disabled();
    scenario_port_reset();
    scenario_empty();
    scenario_link_reset_idle();
    check_counters("directed");
    scenario_random(20000, 0);
    scenario_random(20000, 1);
    scenario_enable_before_issue();

    // The last line is the verdict that the sign-off command reads.
    if (errors == 0) begin
      $display("PASS tb_xbar_sched");
      $display("BENCH PASS");
    end else begin
      $display("FAIL tb_xbar_sched: %0d errors", errors);
      $display("BENCH FAIL");
    end
    if (errors != 0)
      $fatal(1, "testbench failed");
    $finish;
  end

  initial begin
    #(934 * 400000);
    $fatal(1, "testbench timed out");
  end

endmodule
