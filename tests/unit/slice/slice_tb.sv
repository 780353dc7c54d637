`timescale 1ns/1ps

// Unit bench of the port slice around its receive units.
module slice_tb;

  `include "xbar_params.vh"

  localparam integer QUEUES = 16 * NUM_VC;
  localparam real PERIOD = 0.9345;
  localparam integer DEPTH = 8192;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   armed = 1'b0;                   // outputs are judged only after reset acted

  initial forever #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // SLOT PHASE
  // The slice registers rst_n where it enters and counts its slot phase from
  // that register's release, so the bench keeps the same count from the
  // ports alone.
  logic       rst_seen_n = 1'b0;
  logic [2:0] slot_phase = 3'd0;

  always @(posedge clk) begin
    rst_seen_n <= rst_n;
    slot_phase <= rst_seen_n ? slot_phase + 3'd1 : 3'd0;
  end

  // DUT
  logic [3:0]          rx_valid = '0;
  wire  [3:0]          rx_ready;
  logic [255:0]        rx_data = '0;
  logic [3:0]          rx_last = '0;
  logic [3:0]          rx_half = '0;
  logic [3:0]          rx_error = '0;
  logic [7:0]          rx_vc = '0;
  wire  [3:0]          tx_valid;
  logic [3:0]          tx_ready = '0;
  wire  [255:0]        tx_data;
  wire  [3:0]          tx_last;
  wire  [3:0]          tx_half;
  wire  [7:0]          tx_vc;
  wire  [3:0]          rdy_out_valid;
  wire  [7:0]          rdy_out_vc;
  logic [3:0]          rdy_out_ready = '0;
  logic [3:0]          rdy_in_valid = '0;
  logic [7:0]          rdy_in_vc = '0;
  wire  [3:0]          rdy_in_ready;
  wire  [287:0]        xo_cell;
  logic [287:0]        xi_cell = '0;
  wire  [4*QUEUES-1:0] sch_req_wait;
  wire  [4*QUEUES-1:0] sch_req_two;
  wire  [4*QUEUES-1:0] sch_req_one;
  wire  [3:0]          sch_req_last;
  logic [3:0]          sch_gnt_valid = '0;
  logic [15:0]         sch_gnt_out = '0;
  logic [7:0]          sch_gnt_vc = '0;
  logic [3:0]          sch_gnt_discard = '0;
  wire  [3:0]          sch_gnt_empty;
  wire  [3:0]          sch_cell_free;
  wire  [7:0]          sch_cell_vc;
  wire  [3:0]          sch_read_start;
  wire  [7:0]          sch_start_vc;
  wire  [3:0]          sch_frame_free;
  wire  [7:0]          sch_frame_vc;
  wire  [3:0]          sch_port_en;
  wire  [3:0]          sch_port_rst;
  logic [3:0]          sch_port_idle = 4'hf;
  logic [15:0]         sch_out_en = 16'hffff;
  logic                rb_req = 1'b0;
  logic                rb_write = 1'b0;
  logic [11:0]         rb_addr = '0;
  logic [31:0]         rb_wdata = '0;
  wire                 rb_ack;
  wire  [31:0]         rb_rdata;
  wire                 rb_error;
  wire  [9:0]          scan_out;

  xbar_slice dut (
    .clk_core        (clk),
    .rst_n           (rst_n),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .rx_half         (rx_half),
    .rx_error        (rx_error),
    .rx_vc           (rx_vc),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_last         (tx_last),
    .tx_half         (tx_half),
    .tx_vc           (tx_vc),
    .rdy_out_valid   (rdy_out_valid),
    .rdy_out_vc      (rdy_out_vc),
    .rdy_out_ready   (rdy_out_ready),
    .rdy_in_valid    (rdy_in_valid),
    .rdy_in_vc       (rdy_in_vc),
    .rdy_in_ready    (rdy_in_ready),
    .xo_cell         (xo_cell),
    .xi_cell         (xi_cell),
    .sch_req_wait    (sch_req_wait),
    .sch_req_two     (sch_req_two),
    .sch_req_one     (sch_req_one),
    .sch_req_last    (sch_req_last),
    .sch_gnt_valid   (sch_gnt_valid),
    .sch_gnt_out     (sch_gnt_out),
    .sch_gnt_vc      (sch_gnt_vc),
    .sch_gnt_discard (sch_gnt_discard),
    .sch_gnt_empty   (sch_gnt_empty),
    .sch_cell_free   (sch_cell_free),
    .sch_cell_vc     (sch_cell_vc),
    .sch_read_start  (sch_read_start),
    .sch_start_vc    (sch_start_vc),
    .sch_frame_free  (sch_frame_free),
    .sch_frame_vc    (sch_frame_vc),
    .sch_port_en     (sch_port_en),
    .sch_port_rst    (sch_port_rst),
    .sch_port_idle   (sch_port_idle),
    .sch_out_en      (sch_out_en),
    .rb_req          (rb_req),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .rb_error        (rb_error),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Inputs are driven on the falling edge and outputs sampled on the
  // rising edge, before the edge updates them.

  // REGISTER BUS
  bit rb_busy = 0;

  task automatic rb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge clk);
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = wdata;
    @(negedge clk);
    rb_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (rb_ack)
        break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no rb_ack for address %03h", addr));
        break;
      end
    end
    rdata = rb_rdata;
    error = rb_error;
    @(posedge clk);
    if (rb_ack)
      fail("rb_ack longer than one cycle");
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    rb_access(1'b1, addr, wdata, rdata, error);
    if (error !== expect_error)
      fail($sformatf("write %03h: error %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error);
    bit error;
    rb_access(1'b0, addr, 32'd0, rdata, error);
    if (error !== expect_error)
      fail($sformatf("read %03h: error %0b, expected %0b", addr, error, expect_error));
    if (error && rdata !== 32'd0)
      fail($sformatf("failed read %03h returned %08h", addr, rdata));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_read(addr, rdata, 1'b0);
    if (rdata !== expected)
      fail($sformatf("read %03h = %08h, expected %08h", addr, rdata, expected));
  endtask

  function automatic logic [11:0] port_reg(input int port, input int offset);
    return 12'h100 + 12'(64 * port + offset);
  endfunction

  // ROUTE MODEL
  logic [31:0] route_now [0:255];
  logic [31:0] route_old [0:255];
  int          route_written [0:255];

  task automatic route_write(input int domain, input logic [31:0] value);
    route_old[domain] = route_now[domain];
    route_now[domain] = value & 32'h8000003f;
    route_written[domain] = 32'h7fffffff;
    reg_write(12'(domain), value, 1'b0);
    route_written[domain] = cycle;
  endtask

  // RECEIVE STREAMS
  // word: {vc, error, half, last, data}
  logic [68:0] rx_word [4][DEPTH];
  int          rx_put [4];
  int          rx_get [4];
  bit          rx_moved [4];
  int          frames_sent [4][4];
  int          rx_gap [4];               // percent of cycles without a word
  int          lk_expect [4][$];         // domain bytes of frames of five words or more

  function automatic logic [31:0] crc32(input logic [7:0] bytes [], input int first, input int count);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // SOF, header with the domain in byte 5, payload, CRC and EOF
  task automatic rx_frame(input int port, input int words, input logic [7:0] domain,
                          input logic [1:0] vc, input bit bad);
    logic [7:0] bytes [];
    logic [31:0] crc;
    bytes = new[8 * words];
    foreach (bytes[i])
      bytes[i] = 8'($urandom());
    bytes[5] = domain;
    if (words >= 5) begin
      crc = crc32(bytes, 4, 8 * words - 12);
      if (bad)
        crc = ~crc;
      for (int i = 0; i < 4; i++)
        bytes[8 * words - 8 + i] = crc[8*i +: 8];
    end
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      for (int i = 0; i < 8; i++)
        data[63 - 8*i -: 8] = bytes[8 * w + i];
      rx_word[port][rx_put[port] % DEPTH] = {vc, bad && w == words - 1, 1'b0, w == words - 1, data};
      rx_put[port]++;
    end
    frames_sent[port][vc]++;
    if (words >= 5)
      lk_expect[port].push_back(int'(domain));
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      rx_moved[p] <= rx_valid[p] & rx_ready[p];
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [68:0] word;
      if (rx_moved[p])
        rx_get[p]++;
      word = rx_word[p][rx_get[p] % DEPTH];
      rx_valid[p] = (rx_get[p] != rx_put[p]) && ($urandom_range(99) >= rx_gap[p]);
      rx_data[64*p +: 64] = word[63:0];
      rx_last[p] = word[64];
      rx_half[p] = word[65];
      rx_error[p] = word[66];
      rx_vc[2*p +: 2] = word[68:67];
    end
  end

  function automatic bit rx_done();
    for (int p = 0; p < 4; p++)
      if (rx_get[p] != rx_put[p])
        return 0;
    return 1;
  endfunction

  // LOOKUP MONITOR
  // It watches the route table's internal lookup handshake, so only the
  // unit script's build (SLICE_TB_INTERNAL) has it; a build of the slice
  // as a netlist sees the ports alone.
  int lookups = 0;
  int lookup_worst = 0;
`ifdef SLICE_TB_INTERNAL
  int lk_cycle [4][$];
  int lk_dom [4][$];
  int lk_last [4] = '{-100, -100, -100, -100};

  always @(posedge clk) begin
    for (int p = 0; p < 4 && armed; p++) begin
      if (dut.lk_ack[p]) begin
        if (lk_cycle[p].size() == 0) begin
          fail($sformatf("lookup answer on port %0d with none open", p));
        end else begin
          int asked;
          int domain;
          int latency;
          logic [31:0] entry;
          asked = lk_cycle[p].pop_front();
          domain = lk_dom[p].pop_front();
          latency = cycle - asked;
          entry = dut.lk_entry;
          lookups++;
          if (latency > lookup_worst)
            lookup_worst = latency;
          if (latency < 3 || latency > 6)
            fail($sformatf("lookup on port %0d answered after %0d cycles", p, latency));
          if (entry !== route_now[domain] && !(entry === route_old[domain] && route_written[domain] >= asked - 1))
            fail($sformatf("lookup of %02h on port %0d gave %08h, table holds %08h", domain, p, entry, route_now[domain]));
        end
      end
      if (dut.lk_req[p]) begin
        // word 4 of a frame, so at least five cycles after the last lookup
        if (cycle - lk_last[p] < 5)
          fail($sformatf("lookups on port %0d %0d cycles apart", p, cycle - lk_last[p]));
        if (lk_expect[p].size() == 0)
          fail($sformatf("lookup on port %0d for no frame of five words or more", p));
        else if (lk_expect[p].pop_front() != int'(dut.lk_domain[8*p +: 8]))
          fail($sformatf("lookup on port %0d with a domain byte not from word 0", p));
        lk_cycle[p].push_back(cycle);
        lk_dom[p].push_back(int'(dut.lk_domain[8*p +: 8]));
        lk_last[p] = cycle;
      end
    end
  end

`endif

  // DISCARD SCHEDULER
  // Frames that the receive unit stores are taken out by discard grants,
  // issued in phase 0 from the request bits and held to the last cell.
  bit   sched_on = 1'b0;
  bit   held [4];
  int   held_queue [4];

  always @(negedge clk) begin
    if (sched_on)
      sch_gnt_valid = 4'd0;
    if (sched_on && slot_phase == 3'd0) begin
      for (int p = 0; p < 4; p++) begin
        int queue;
        queue = -1;
        if (held[p]) begin
          queue = held_queue[p];
          held[p] = !sch_req_last[p];
        end else if (!sch_port_rst[p]) begin
          for (int q = 0; q < QUEUES && queue < 0; q++)
            if (sch_req_wait[QUEUES * p + q])
              queue = q;
          if (queue >= 0) begin
            held[p] = !sch_req_one[QUEUES * p + queue];
            held_queue[p] = queue;
          end
        end
        if (queue >= 0) begin
          sch_gnt_valid[p] = 1'b1;
          sch_gnt_out[4*p +: 4] = 4'(queue / NUM_VC);
          sch_gnt_vc[2*p +: 2] = 2'(queue % NUM_VC);
          sch_gnt_discard[p] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      if (sched_on && sch_gnt_empty[p])
        held[p] <= 1'b0;
  end

  // R_RDY PARTNERS
  int  rdy_out_seen [4][4];
  int  rdy_out_hold [4];
  bit  rdy_out_stall [4];
  int  rdy_in_owed [4][4];
  int  rdy_in_taken [4][4];
  int  frame_free_seen [4][4];
  bit  rdy_in_moved [4];

  always @(posedge clk) begin
    for (int p = 0; p < 4 && armed; p++) begin
      if (rdy_out_valid[p] && rdy_out_ready[p])
        rdy_out_seen[p][rdy_out_vc[2*p +: 2]]++;
      rdy_in_moved[p] <= rdy_in_valid[p] & rdy_in_ready[p];
      if (rdy_in_valid[p] && rdy_in_ready[p])
        rdy_in_taken[p][rdy_in_vc[2*p +: 2]]++;
      if (sch_frame_free[p])
        frame_free_seen[p][sch_frame_vc[2*p +: 2]]++;
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rdy_out_ready[p] = !rdy_out_stall[p] && ($urandom_range(3) != 0);
      if (rdy_in_moved[p] || !rdy_in_valid[p]) begin
        int vc;
        vc = $urandom_range(NUM_VC - 1);
        rdy_in_valid[p] = 1'b0;
        if (rdy_in_owed[p][vc] > 0 && $urandom_range(1) == 1) begin
          rdy_in_owed[p][vc]--;
          rdy_in_valid[p] = 1'b1;
          rdy_in_vc[2*p +: 2] = 2'(vc);
        end
      end
    end
  end

  // CROSSBAR AND EGRESS
  // cell word: {spare, vc, cell_last, half, eof, sof, valid, data}
  logic [71:0] xi_word [4][DEPTH];
  int          xi_put [4];
  int          xi_get [4];
  logic [67:0] tx_expect [4][DEPTH];
  int          tx_put [4];
  int          tx_get [4];
  int          cell_credit [4][4];
  int          cells_sent [4][4];
  int          cells_freed [4][4];
  int          reads_started [4][4];
  int          tx_frames [4];
  int          cell_words_left [4];
  bit          tx_always [4];
  bit          tx_hold [4];
  int          xi_first_cycle [4];
  int          tx_first_cycle [4];
  int          free_cycle [4];
  int          start_cycle [4];

  task automatic xi_frame(input int port, input int words, input logic [1:0] vc);
    bit half;
    half = 1'($urandom_range(1));
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      bit last;
      bit cell_last;
      data = {$urandom(), 8'(port), 8'(tx_put[port]), 16'(w)};
      last = (w == words - 1);
      cell_last = last || (w % 8 == 7);
      xi_word[port][xi_put[port] % DEPTH] = {1'b0, vc, cell_last, half && last, last, w == 0, 1'b1, data};
      xi_put[port]++;
      tx_expect[port][tx_put[port] % DEPTH] = {vc, half && last, last, data};
      tx_put[port]++;
    end
  endtask

  // A cell starts at phase 0, where a granted cell reaches the egress
  // pins (cycle 8 after the grant), and only with cell credit for its VC.
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [71:0] word;
      xi_cell[72*p +: 72] = 72'd0;
      if (cell_words_left[p] == 0 && slot_phase == 3'd0 && xi_get[p] != xi_put[p]) begin
        word = xi_word[p][xi_get[p] % DEPTH];
        if (cell_credit[p][word[70:69]] > 0) begin
          cell_credit[p][word[70:69]]--;
          cells_sent[p][word[70:69]]++;
          cell_words_left[p] = 8;
          xi_first_cycle[p] = cycle;
        end
      end
      if (cell_words_left[p] > 0) begin
        cell_words_left[p]--;
        if (xi_get[p] != xi_put[p] && (cell_words_left[p] == 7 || !xi_word[p][(xi_get[p] - 1) % DEPTH][68])) begin
          word = xi_word[p][xi_get[p] % DEPTH];
          xi_cell[72*p +: 72] = word;
          xi_get[p]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++)
      tx_ready[p] = !tx_hold[p] && (tx_always[p] || $urandom_range(2) != 0);
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4 && armed; p++) begin
      if (tx_valid[p] && tx_ready[p]) begin
        logic [67:0] got;
        got = {tx_vc[2*p +: 2], tx_half[p], tx_last[p], tx_data[64*p +: 64]};
        if (tx_get[p] == tx_put[p])
          fail($sformatf("tx word on port %0d with none expected", p));
        else if (got !== tx_expect[p][tx_get[p] % DEPTH])
          fail($sformatf("tx word %0d on port %0d is %017h, expected %017h", tx_get[p], p, got,
                         tx_expect[p][tx_get[p] % DEPTH]));
        if (tx_data[64*p +: 16] == 16'd0 && tx_first_cycle[p] < 0)
          tx_first_cycle[p] = cycle;
        tx_get[p]++;
        if (tx_last[p])
          tx_frames[p]++;
      end
      if (sch_cell_free[p]) begin
        cell_credit[p][sch_cell_vc[2*p +: 2]]++;
        cells_freed[p][sch_cell_vc[2*p +: 2]]++;
        if (free_cycle[p] < 0)
          free_cycle[p] = cycle;
        if (cell_credit[p][sch_cell_vc[2*p +: 2]] > 4)
          fail($sformatf("cell credit of port %0d VC %0d above 4", p, sch_cell_vc[2*p +: 2]));
      end
      if (sch_read_start[p]) begin
        reads_started[p][sch_start_vc[2*p +: 2]]++;
        if (start_cycle[p] < 0)
          start_cycle[p] = cycle;
      end
    end
  end

  // OUTPUTS IN RESET AND INITIALIZATION
  bit quiet_check = 1'b0;
  int released = 0;

  always @(posedge clk) begin
    if (quiet_check && (!rst_n || cycle - released < 256)
        && (rx_ready != 0 || tx_valid != 0 || rdy_out_valid != 0 || rdy_in_ready != 0))
      fail("port output high in reset or initialization");
  end

  // TESTS
  logic [31:0] value;
  bit          error;
  int          answered;

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until_idle(input int timeout);
    int waited;
    waited = 0;
    while (!(rx_done() && tx_get[0] == tx_put[0] && tx_get[1] == tx_put[1] && tx_get[2] == tx_put[2]
             && tx_get[3] == tx_put[3]) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail("streams did not finish");
  endtask

  task automatic test_registers();
    $display("cycle %0d: register map", cycle);
    for (int d = 0; d < 256; d += 37)
      reg_check(12'(d), 32'd0);
    for (int d = 0; d < 256; d++)
      route_write(d, $urandom());
    for (int d = 0; d < 256; d++)
      reg_check(12'(d), route_now[d]);
    for (int p = 0; p < 4; p++) begin
      reg_check(port_reg(p, 0), 32'd0);
      reg_write(port_reg(p, 0), 32'd3, 1'b1);
      reg_check(port_reg(p, 0), 32'd0);
      reg_check(port_reg(p, 1), 32'd3);
      reg_write(port_reg(p, 1), 32'd0, 1'b1);
      for (int v = 0; v < 4; v++)
        reg_write(port_reg(p, 4 + v), 32'hffffff00 | 32'(16 * p + v + 1), 1'b0);
      for (int v = 0; v < 4; v++)
        reg_check(port_reg(p, 4 + v), v < NUM_VC ? 32'(16 * p + v + 1) : 32'd0);
      for (int c = 0; c < 10; c++) begin
        reg_check(port_reg(p, 16 + c), 32'd0);
        reg_write(port_reg(p, 16 + c), 32'd5, 1'b1);
      end
      reg_read(port_reg(p, 2), value, 1'b1);
      reg_read(port_reg(p, 3), value, 1'b1);
      reg_read(port_reg(p, 8), value, 1'b1);
      reg_read(port_reg(p, 15), value, 1'b1);
      reg_read(port_reg(p, 26), value, 1'b1);
      reg_write(port_reg(p, 63), 32'd1, 1'b1);
    end
    reg_read(12'h200, value, 1'b1);
    reg_write(12'hfff, 32'd1, 1'b1);
    reg_read(12'h8a5, value, 1'b1);
  endtask

  task automatic test_lookups();
    int frames;
    $display("cycle %0d: lookups on four ports", cycle);
    sch_out_en = 16'hfffe;
    for (int d = 0; d < 256; d++)
      route_write(d, {($urandom_range(3) != 0), 25'd0, 2'($urandom_range(NUM_VC - 1)), 4'($urandom())});
    for (int p = 0; p < 4; p++)
      reg_write(port_reg(p, 0), 32'd1, 1'b0);
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 120; f++) begin
        int words;
        words = (f % 3 == 0) ? 5 : $urandom_range(5, 20);
        // runts back to back at one word a cycle
        if (f % 40 >= 10 + 5 * p && f % 40 < 18 + 5 * p)
          words = $urandom_range(1, 4);
        rx_frame(p, words, 8'($urandom()), 2'($urandom_range(NUM_VC - 1)), $urandom_range(9) == 0);
      end
    // route writes while the lookups run
    for (int n = 0; n < 40; n++)
      route_write($urandom_range(255), {1'b1, 25'd0, 2'($urandom_range(NUM_VC - 1)), 4'($urandom())});
    wait_until_idle(20000);
    sched_on = 1'b1;
    wait_cycles(5000);
    sched_on = 1'b0;
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      int total;
      int returned;
      logic [31:0] credit_drops;
      frames = 0;
      returned = 0;
      for (int v = 0; v < 4; v++) begin
        frames += frames_sent[p][v];
        returned += rdy_out_seen[p][v];
      end
      total = 0;
      for (int c = 0; c < 7; c++) begin
        reg_read(port_reg(p, 16 + c), value, 1'b0);
        total += value;
      end
      reg_read(port_reg(p, 21), credit_drops, 1'b0);
      reg_check(port_reg(p, 1), 32'd1);
      if (total != frames)
        fail($sformatf("port %0d counted %0d frames, %0d sent", p, total, frames));
      if (returned != frames - credit_drops)
        $display("port %0d: discard grants held on queue %0d with no last cell, queues waiting %h",
                 p, held_queue[p], sch_req_wait[QUEUES*p +: QUEUES]);
      if (returned != frames - credit_drops)
        fail($sformatf("port %0d: %0d R_RDY requests for %0d frames, %0d credit drops", p, returned, frames,
                       credit_drops));
    end
    $display("cycle %0d: %0d lookups, worst %0d cycles", cycle, lookups, lookup_worst);
  endtask

  task automatic test_rdy_in();
    $display("cycle %0d: R_RDY in", cycle);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < NUM_VC; v++)
        rdy_in_owed[p][v] = 20 + p + v;
    wait_cycles(1000);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        if (rdy_in_owed[p][v] != 0 || rdy_in_taken[p][v] != 20 + p + v)
          fail($sformatf("port %0d VC %0d: %0d R_RDYs taken", p, v, rdy_in_taken[p][v]));
        if (frame_free_seen[p][v] != rdy_in_taken[p][v])
          fail($sformatf("port %0d VC %0d: %0d frame frees for %0d R_RDYs", p, v, frame_free_seen[p][v],
                         rdy_in_taken[p][v]));
      end
  endtask

  task automatic test_egress_timing();
    $display("cycle %0d: egress timing", cycle);
    tx_always[0] = 1'b1;
    tx_first_cycle[0] = -1;
    free_cycle[0] = -1;
    start_cycle[0] = -1;
    xi_frame(0, 8, 2'd0);
    wait_cycles(40);
    $display("xi word 0 at 8: read start out at %0d, tx word 0 at %0d, cell free out at %0d",
             8 + start_cycle[0] - xi_first_cycle[0], 8 + tx_first_cycle[0] - xi_first_cycle[0],
             8 + free_cycle[0] - xi_first_cycle[0]);
    if (tx_first_cycle[0] - xi_first_cycle[0] != 4)
      fail("word 0 not on tx in cycle 12");
    if (free_cycle[0] - xi_first_cycle[0] > 12)
      fail("cell credit later than cycle 20");
    tx_always[0] = 1'b0;
  endtask

  task automatic test_egress();
    $display("cycle %0d: egress with tx_ready stalls", cycle);
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 60; f++)
        xi_frame(p, $urandom_range(1, 70), 2'($urandom_range(NUM_VC - 1)));
    wait_until_idle(40000);
    wait_cycles(50);
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 4; v++) begin
        if (cells_freed[p][v] != cells_sent[p][v] || reads_started[p][v] != cells_sent[p][v])
          fail($sformatf("port %0d VC %0d: %0d cells, %0d freed, %0d started", p, v, cells_sent[p][v],
                         cells_freed[p][v], reads_started[p][v]));
        if (cell_credit[p][v] != 4)
          fail($sformatf("port %0d VC %0d left with %0d cell credits", p, v, cell_credit[p][v]));
      end
      reg_check(port_reg(p, 24), 32'(tx_frames[p]));
    end
  endtask

  task automatic test_empty_grants();
    $display("cycle %0d: empty grants", cycle);
    for (int n = 0; n < 5; n++) begin
      @(negedge clk);
      while (slot_phase != 3'd0)
        @(negedge clk);
      sch_gnt_valid = 4'b0100;
      sch_gnt_out = 16'd0;
      sch_gnt_vc = 8'd0;
      sch_gnt_discard = 4'd0;
      @(negedge clk);
      sch_gnt_valid = 4'b0000;
    end
    wait_cycles(10);
    reg_check(port_reg(2, 25), 32'd5);
  endtask

  task automatic test_drain();
    int waited;
    $display("cycle %0d: drain of port 1", cycle);
    sched_on = 1'b1;
    rx_frame(1, 30, 8'd7, 2'd1, 1'b0);
    wait_cycles(3);
    reg_write(port_reg(1, 0), 32'd0, 1'b0);
    wait_cycles(2);
    if (sch_port_en[1])
      fail("sch_port_en still high after the disable");
    waited = 0;
    value = 0;
    while (value[1:0] != 2'b11 && waited < 200) begin
      reg_read(port_reg(1, 1), value, 1'b0);
      waited++;
    end
    if (value[1:0] != 2'b11)
      fail($sformatf("port 1 not idle with gates closed after the disable, status %08h", value));
    if (rx_get[1] != rx_put[1])
      fail("frame in progress was cut at the disable");
    wait_cycles(40);
    if (rx_ready[1] || rdy_out_valid[1] || tx_valid[1])
      fail("port 1 output high while disabled and idle");
    if (!rdy_in_ready[1])
      fail("rdy_in_ready low while disabled");
    reg_write(port_reg(1, 0), 32'd1, 1'b0);
    wait_cycles(10);
    reg_check(port_reg(1, 1), 32'd1);
    if (!rx_ready[1] || !rdy_in_ready[1])
      fail("port 1 not open again after the enable");
    sched_on = 1'b0;
    wait_cycles(40);
  endtask

  // LINK RESET CHECKS
  bit lr_watch [4];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      if (lr_watch[p] && sch_port_rst[p]) begin
        if (tx_valid[p])
          fail($sformatf("tx_valid of port %0d high in its link reset", p));
        if (rdy_out_valid[p])
          fail($sformatf("R_RDY request of port %0d offered in its link reset", p));
        if (!rdy_in_ready[p])
          fail($sformatf("rdy_in_ready of port %0d low in its link reset", p));
      end
  end

  task automatic link_reset_refusals(input int port);
    reg_write(port_reg(port, 0), 32'd1, 1'b1);
    reg_write(port_reg(port, 0), 32'd3, 1'b1);
    reg_write(port_reg(port, 0), 32'd2, 1'b1);
    reg_write(port_reg(port, 0), 32'd0, 1'b1);
  endtask

  task automatic check_after_link_reset(input int port);
    reg_check(port_reg(port, 0), 32'd0);
    for (int c = 0; c < 10; c++)
      reg_check(port_reg(port, 16 + c), 32'd0);
    for (int v = 0; v < 4; v++)
      reg_check(port_reg(port, 4 + v), v < NUM_VC ? 32'(16 * port + v + 1) : 32'd0);
  endtask

  task automatic test_link_reset();
    int cleared;
    int done;
    int rdy_before [4];
    int free_before [4];
    int last_word;
    $display("cycle %0d: link reset of port 2 with a frame in progress", cycle);
    rdy_out_stall[2] = 1'b1;
    tx_hold[2] = 1'b1;
    rx_frame(2, 30, 8'd9, 2'd0, 1'b0);
    for (int f = 0; f < 6; f++)
      rx_frame(2, 12, 8'(f), 2'(f % NUM_VC), f == 5);
    xi_frame(2, 40, 2'd0);
    xi_frame(2, 20, 2'd1);
    while (!rx_done())
      @(posedge clk);
    wait_cycles(60);
    if (rdy_out_valid[2] !== 1'b1)
      fail("no R_RDY request pending before the link reset");
    if (tx_valid[2] !== 1'b1)
      fail("no word on offer at port 2 before the link reset");
    sch_port_idle[2] = 1'b0;
    // start one frame, and reset the link while its match is held
    sched_on = 1'b1;
    while (!held[2])
      @(posedge clk);
    reg_write(port_reg(2, 0), 32'd2, 1'b0);
    lr_watch[2] = 1'b1;
    for (int v = 0; v < 4; v++) begin
      rdy_before[v] = rdy_out_seen[2][v];
      free_before[v] = frame_free_seen[2][v];
    end
    if (!sch_port_rst[2] || sch_port_en[2])
      fail("sch_port_rst not raised by the link reset");
    if (!held[2])
      fail("the frame in progress ended before the link reset");
    for (int v = 0; v < NUM_VC; v++)
      rdy_in_owed[2][v] = 2;
    reg_check(port_reg(2, 0), 32'd2);
    link_reset_refusals(2);
    rdy_out_stall[2] = 1'b0;
    for (int n = 0; n < 100; n++) begin
      @(posedge clk);
      if (!sch_port_rst[2])
        fail("link reset ended while the scheduler held the port");
    end
    if (held[2])
      fail("the frame in progress did not finish in the link reset");
    @(negedge clk);
    sch_port_idle[2] = 1'b1;
    cleared = cycle;
    done = 0;
    while (done == 0 && cycle - cleared < 400) begin
      @(posedge clk);
      if (!sch_port_rst[2])
        done = cycle;
    end
    $display("cycle %0d: link reset done %0d cycles after the port went idle in the scheduler", cycle,
             done - cleared);
    if (done == 0 || done - cleared > 300 || done - cleared < 256)
      fail("link reset not done 256 to 300 cycles after the port went idle");
    sched_on = 1'b0;
    lr_watch[2] = 1'b0;
    wait_cycles(20);
    for (int v = 0; v < 4; v++) begin
      if (rdy_out_seen[2][v] != rdy_before[v])
        fail($sformatf("R_RDY on VC %0d offered for a frame of the link reset", v));
      if (frame_free_seen[2][v] != free_before[v])
        fail($sformatf("R_RDY taken in the link reset reached sch_frame_free on VC %0d", v));
      if (v < NUM_VC && rdy_in_owed[2][v] != 0)
        fail($sformatf("R_RDYs on VC %0d not taken in the link reset", v));
    end
    check_after_link_reset(2);
    if (tx_valid[2])
      fail("egress of port 2 not flushed");
    // the flushed words will not come out
    tx_get[2] = tx_put[2];
    xi_get[2] = xi_put[2];
    for (int v = 0; v < 4; v++)
      cell_credit[2][v] = 4;
    tx_hold[2] = 1'b0;
    for (int v = 0; v < 4; v++)
      rdy_out_seen[2][v] = 0;
    reg_write(port_reg(2, 0), 32'd1, 1'b0);
    sched_on = 1'b1;
    for (int v = 0; v < 4; v++)
      frames_sent[2][v] = 0;
    rx_frame(2, 9, 8'd3, 2'd1, 1'b0);
    xi_frame(2, 17, 2'd2);
    wait_until_idle(2000);
    wait_cycles(200);
    if (rdy_out_seen[2][1] != 1)
      fail("no R_RDY after the link reset");
    reg_check(port_reg(2, 24), 32'd1);
    if (tx_frames[2] < 1)
      fail("no frame sent after the link reset");

    // the clear waits for the frame being received, which has gaps
    $display("cycle %0d: link reset of port 2 during a long frame with rx_valid gaps", cycle);
    rx_gap[2] = 60;
    rx_frame(2, 200, 8'd5, 2'd0, 1'b0);
    while (rx_put[2] - rx_get[2] > 180)
      @(posedge clk);
    reg_write(port_reg(2, 0), 32'd2, 1'b0);
    lr_watch[2] = 1'b1;
    if (rx_done())
      fail("long frame over before the link reset");
    last_word = -1;
    done = 0;
    while (done == 0 && cycle < 400000) begin
      @(posedge clk);
      if (last_word < 0 && rx_done())
        last_word = cycle;
      if (!sch_port_rst[2])
        done = cycle;
    end
    $display("cycle %0d: link reset done %0d cycles after the last word", cycle, done - last_word);
    if (last_word < 0 || done - last_word < 256 || done - last_word > 300)
      fail("link reset not done 256 to 300 cycles after the last word received");
    lr_watch[2] = 1'b0;
    rx_gap[2] = 0;
    sched_on = 1'b0;
    check_after_link_reset(2);
    reg_write(port_reg(2, 0), 32'd1, 1'b0);
    wait_cycles(20);
  endtask

  int seed;

  initial begin
    // +seed=N picks another random stream; without it the simulator's own
    // seed stands.
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < 4; v++)
        cell_credit[p][v] = 4;
    for (int d = 0; d < 256; d++) begin
      route_now[d] = 32'd0;
      route_old[d] = 32'd0;
      route_written[d] = -1000;
    end
    for (int p = 0; p < 4; p++) begin
      tx_first_cycle[p] = -1;
      free_cycle[p] = -1;
      start_cycle[p] = -1;
    end
    repeat (3) @(negedge clk);
    quiet_check = 1'b1;
    armed = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    // an access at once waits for the initialization
    rb_access(1'b0, port_reg(0, 1), 32'd0, value, error);
    answered = cycle;
    $display("cycle %0d: first access answered %0d cycles after reset, status %08h", cycle,
             answered - released, value);
    if (answered - released < 256)
      fail("access answered during initialization");
    if (rdy_in_ready !== 4'hf)
      fail("rdy_in_ready low after initialization");
    quiet_check = 1'b0;
    test_registers();
    test_lookups();
    test_rdy_in();
    test_egress_timing();
    test_egress();
    test_empty_grants();
    test_drain();
    test_link_reset();
    // The last line is the verdict that the sign-off command reads.
    if (errors == 0) begin
      $display("SLICE UNIT PASS");
      $display("BENCH PASS");
    end else begin
      $display("SLICE UNIT FAIL (%0d errors)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("SLICE UNIT FAIL (watchdog)");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
