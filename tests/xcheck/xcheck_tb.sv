`timescale 1ns/1fs
`include "xbar_model.sv"

// Four-state reset check of the top. Every register and memory starts
// unknown and every input is known, except the resets, which start unknown.
// Both resets are held for the specification's 17 ns minimum, released in
// the order that +order gives, and then each is pulsed alone. After each
// release the bench programs the routes and ports and runs frames on every
// input, grants on every output and R_RDYs both ways, and from 16 clk_core
// cycles after power-on every control output must be known in every cycle.
// It runs on the RTL, on a generic gate netlist of it, in which an unknown
// enable or reset reaches its register as an unknown, and on the laid-out
// netlists.
//
// +order=0: core reset released first, 1: register reset first, 2: together
// +frames=N: frames sent by each port after each reset (default 4)
// +inject=1: a bad case, which forces one control output of port 0 to an
//            unknown in one cycle of the traffic and must fail
// +stitched=1: the laid-out netlists, whose scan_out bits are the last flops
//            of the chains, some of them data registers without reset, so
//            scan_out is not judged
module xcheck_tb;
  import xbar_model_pkg::*;

  `include "xbar_params.vh"

  localparam int P = 16;
  localparam real CORE_PERIOD = 0.9345;
  localparam real REG_PERIOD = 4.0;
  localparam real RESET_LENGTH = 17.0;
  localparam int DOMAIN_BASE = 'h40;
  localparam int RX_CREDIT = 2;
  localparam int TX_LIMIT = 4;
  localparam int RDY_IN_DELAY = 12;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // DUT
  // Port p is MAC port p for p < 12 and fabric link p - 12 above.
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 16'h0;
  logic [31:0]  reg_wdata = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  logic [P-1:0]    rx_valid = '0;
  wire  [P-1:0]    rx_ready;
  logic [64*P-1:0] rx_data = '0;
  logic [P-1:0]    rx_last = '0;
  logic [P-1:0]    rx_half = '0;
  logic [2*P-1:0]  rx_vc = '0;
  wire  [P-1:0]    tx_valid;
  logic [P-1:0]    tx_ready = '1;
  wire  [64*P-1:0] tx_data;
  wire  [P-1:0]    tx_last;
  wire  [P-1:0]    tx_half;
  wire  [2*P-1:0]  tx_vc;
  wire  [P-1:0]    rdy_out_valid;
  logic [P-1:0]    rdy_out_ready = '1;
  wire  [2*P-1:0]  rdy_out_vc;
  logic [P-1:0]    rdy_in_valid = '0;
  wire  [P-1:0]    rdy_in_ready;
  logic [2*P-1:0]  rdy_in_vc = '0;
  wire  [48:0]     scan_out;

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
    .mac_rx_error      (12'b0),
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
    .fab_rx_error      (4'b0),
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
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (49'b0),
    .scan_out          (scan_out)
  );

  integer errors = 0;
  integer core_checks = 0;
  integer reg_checks = 0;
  integer inject = 0;
  integer stitched = 0;

  // CHECKS
  // Core outputs are judged from 16 clk_core cycles after power-on, register
  // outputs from 3 clk_reg cycles after it. Data fields are judged while
  // their valid is high.
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;
  wire [P-1:0] rdy_out_seen = rdy_out_valid;
  wire [48:0] scan_seen = stitched != 0 ? 49'd0 : scan_out;

  initial
    void'($value$plusargs("stitched=%d", stitched));

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown({rx_ready, tx_valid, rdy_out_seen, rdy_in_ready, scan_seen})) begin
        errors++;
        if (errors < 20)
          $error("unknown core control output at %0t: rx_ready %b tx_valid %b rdy_out_valid %b rdy_in_ready %b scan_out %b",
                 $time, rx_ready, tx_valid, rdy_out_seen, rdy_in_ready, scan_out);
      end
      for (int p = 0; p < P; p++) begin
        if (tx_valid[p] === 1'b1 && $isunknown({tx_last[p], tx_half[p], tx_vc[2*p +: 2], tx_data[64*p +: 64]})) begin
          errors++;
          if (errors < 20)
            $error("unknown tx word or framing on port %0d at %0t", p, $time);
        end
        if (rdy_out_seen[p] === 1'b1 && $isunknown(rdy_out_vc[2*p +: 2])) begin
          errors++;
          if (errors < 20)
            $error("unknown rdy_out_vc on port %0d at %0t", p, $time);
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_checks++;
      if ($isunknown({reg_ack, reg_error})) begin
        errors++;
        if (errors < 20)
          $error("unknown reg_ack or reg_error at %0t", $time);
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        errors++;
        if (errors < 20)
          $error("unknown reg_rdata at %0t", $time);
      end
    end
  end

  // REGISTER ACCESS
  // rx_ready as it stood when reg_ack rose, for the enable latency
  logic [P-1:0] rx_ready_at_ack;

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    integer cycles;
    @(posedge clk_reg);
    #0.3;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
    rdata = reg_rdata;
    error = reg_error;
    rx_ready_at_ack = rx_ready;
    if (reg_ack !== 1'b1) begin
      errors++;
      $error("no reg_ack for address %h", addr);
    end
    @(posedge clk_reg);
    #0.3;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
  endtask

  task automatic reg_write_ok(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b1, addr, wdata, rdata, error);
    if (error !== 1'b0) begin
      errors++;
      $error("write of %h to %h gave reg_error %b", wdata, addr, error);
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b0, addr, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata !== value) begin
      errors++;
      $error("read %h gave %h error %b, expected %h", addr, rdata, error, value);
    end
  endtask

  // Reads and writes that reach every unit once the core is initialized.
  task automatic bus_round();
    logic [31:0] rdata;
    logic error;
    expect_read(16'h5000, 32'h4A580000 + NUM_VC);
    expect_read(16'h5001, 32'h1);
    reg_access(1'b1, 16'h5002, 32'h600D_CAFE, rdata, error);
    expect_read(16'h5002, 32'h600D_CAFE);
    for (int unit = 0; unit < 4; unit++) begin
      reg_access(1'b1, {unit[3:0], 12'h104}, 32'h3, rdata, error);
      expect_read({unit[3:0], 12'h104}, 32'h3);
      reg_access(1'b0, {unit[3:0], 12'h101}, 32'h0, rdata, error);
    end
    reg_access(1'b1, 16'h4000, 32'h5, rdata, error);
    expect_read(16'h4000, 32'h5);
  endtask

  // Accesses whose answers are not judged, for the reset cases.
  task automatic bus_touch();
    logic [31:0] rdata;
    logic error;
    for (int unit = 0; unit < 6; unit++)
      reg_access(unit[0], {unit[3:0], 12'h104}, 32'h1, rdata, error);
  endtask

  // TRAFFIC
  // Domain DOMAIN_BASE + j leads to port j from every slice, on a VC that
  // differs between slices. Every port gets RX_CREDIT buffers a VC and may
  // have TX_LIMIT frames a VC outstanding; the bench keeps to both as a
  // partner that keeps its buffer-to-buffer credit would.
  function automatic bit [15:0] slice_addr(int p, int off);
    return {4'(p / 4), 12'h100 + 12'(64 * (p % 4)) + 12'(off)};
  endfunction

  task automatic open_ports();
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < P; j++)
        reg_write_ok({4'(s), 12'(DOMAIN_BASE + j)}, 32'h80000000 | (((j + s) % NUM_VC) << 4) | j);
    for (int p = 0; p < P; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        reg_write_ok(slice_addr(p, 4 + v), RX_CREDIT);
        reg_write_ok({4'h4, 12'(4 * p + v)}, TX_LIMIT);
      end
      reg_write_ok(slice_addr(p, 0), 32'h1);
      if (rx_ready_at_ack[p] !== 1'b1) begin
        errors++;
        $error("rx_ready of port %0d was not high when the reg_ack of its enable rose", p);
      end
    end
  endtask

  // Each idle port disabled: rx_ready is low when the write's reg_ack rises.
  task automatic close_ports();
    for (int p = 0; p < P; p++) begin
      reg_write_ok(slice_addr(p, 0), 32'h0);
      if (rx_ready_at_ack[p] !== 1'b0) begin
        errors++;
        $error("rx_ready of idle port %0d was not low when the reg_ack of its disable rose", p);
      end
    end
  endtask

  // rdy_in_ready of every port rises at the 265th rising clk_core edge
  // after rst_core_n rises.
  localparam int READY_EDGES = 265;
  int edges_since_release = -1;
  int releases_timed = 0;

  always @(posedge rst_core_n)
    edges_since_release = 0;

  always @(posedge clk_core) begin
    if (edges_since_release >= 0 && rst_core_n === 1'b1) begin
      edges_since_release++;
      #0.01;
      if (rdy_in_ready === {P{1'b1}} || edges_since_release > READY_EDGES + 2) begin
        if (edges_since_release != READY_EDGES) begin
          errors++;
          $error("rdy_in_ready is %b at rising edge %0d after rst_core_n rose, expected all high from edge %0d",
                 rdy_in_ready, edges_since_release, READY_EDGES);
        end
        releases_timed++;
        edges_since_release = -1;
      end else if (rdy_in_ready !== {P{1'b0}}) begin
        errors++;
        $error("rdy_in_ready is %b at rising edge %0d after rst_core_n rose", rdy_in_ready, edges_since_release);
      end
    end
  end

  xbar_frame rx_q[P][$];
  xbar_frame rx_cur[P];
  int rx_word[P];
  int rx_credit[P][4];
  int rdy_due[P][$];
  int rdy_vc[P][$];
  longint cycle = 0;
  int frames_sent = 0;
  int frames_out = 0;
  int rdys_out = 0;
  int rdys_in = 0;
  int unsigned next_id = 0;
  bit traffic = 1'b0;
  int unsigned noise = 32'h1234567;

  function automatic int unsigned random_word();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // The bench's side of every port, between two rising edges.
  always @(negedge clk_core) begin
    cycle++;
    for (int p = 0; p < P; p++) begin
      // receive: a frame starts only with a buffer credit on its VC
      if (rx_cur[p] == null && rx_q[p].size() > 0 && rx_credit[p][rx_q[p][0].rx_vc] > 0 && traffic) begin
        rx_cur[p] = rx_q[p].pop_front();
        rx_word[p] = 0;
        rx_credit[p][rx_cur[p].rx_vc]--;
      end
      if (rx_cur[p] != null) begin
        rx_valid[p] = 1'b1;
        rx_data[64*p +: 64] = rx_cur[p].words[rx_word[p]];
        rx_last[p] = rx_word[p] == rx_cur[p].n_words - 1;
        rx_half[p] = rx_last[p] && rx_cur[p].half;
        rx_vc[2*p +: 2] = 2'(rx_cur[p].rx_vc);
        if (rx_ready[p] === 1'b1) begin
          rx_word[p]++;
          if (rx_word[p] == rx_cur[p].n_words)
            rx_cur[p] = null;
        end
      end else begin
        rx_valid[p] = 1'b0;
        rx_last[p] = 1'b0;
      end

      // transmit: tx_ready high 7 cycles in 8, and the partner's R_RDY
      // for each frame RDY_IN_DELAY cycles after its last word
      tx_ready[p] = (random_word() % 8) != 0;
      if (tx_valid[p] === 1'b1 && tx_ready[p] && tx_last[p] === 1'b1) begin
        frames_out++;
        rdy_due[p].push_back(cycle + RDY_IN_DELAY);
        rdy_vc[p].push_back(tx_vc[2*p +: 2]);
      end

      // R_RDY out: always taken
      if (rdy_out_seen[p] === 1'b1 && rdy_out_ready[p]) begin
        rdys_out++;
        rx_credit[p][rdy_out_vc[2*p +: 2]]++;
      end

      // R_RDY in: offered once due, and taken at the rising edge ahead
      if (rdy_due[p].size() > 0 && rdy_due[p][0] <= cycle) begin
        rdy_in_valid[p] = 1'b1;
        rdy_in_vc[2*p +: 2] = 2'(rdy_vc[p][0]);
        if (rdy_in_ready[p] === 1'b1) begin
          rdys_in++;
          void'(rdy_due[p].pop_front());
          void'(rdy_vc[p].pop_front());
        end
      end else begin
        rdy_in_valid[p] = 1'b0;
      end
    end
  end

  // The bad case: one control output of port 0 unknown in one cycle.
  initial begin
    if ($value$plusargs("inject=%d", inject) && inject != 0) begin
      wait (frames_out > 0);
      @(posedge clk_core);
      force rdy_out_seen[0] = 1'bx;
      @(negedge clk_core);
      #0.01;
      release rdy_out_seen[0];
    end
  end

  // Frames of every size class on every port, to other ports in turn.
  int sent_before;
  int out_before;
  int rdys_before;

  task automatic start_traffic(int frames);
    int payloads[4] = '{0, 2112, 36, 512};
    open_ports();
    for (int p = 0; p < P; p++) begin
      for (int v = 0; v < 4; v++)
        rx_credit[p][v] = RX_CREDIT;
      rdy_due[p].delete();
      rdy_vc[p].delete();
    end
    sent_before = frames_sent;
    out_before = frames_out;
    rdys_before = rdys_out;
    for (int k = 0; k < frames; k++)
      for (int p = 0; p < P; p++) begin
        int dest;
        dest = (p + 1 + k) % P;
        next_id++;
        rx_q[p].push_back(make_frame(next_id, p, DOMAIN_BASE + dest, payloads[(k + p) % 4], k % NUM_VC,
                                     32'hBCB55656, 32'hBC95D5D5));
        frames_sent++;
      end
    traffic = 1'b1;
  endtask

  // Every frame delivered and every R_RDY requested, and no grant found an
  // empty queue.
  task automatic finish_traffic();
    int waited;
    waited = 0;
    while ((frames_out - out_before < frames_sent - sent_before ||
            rdys_out - rdys_before < frames_sent - sent_before) && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (200) @(posedge clk_core);
    traffic = 1'b0;
    $display("traffic: %0d frames in, %0d out, %0d R_RDYs out, %0d R_RDYs in so far, in %0d cycles",
             frames_sent - sent_before, frames_out - out_before, rdys_out - rdys_before, rdys_in, waited);
    if (frames_out - out_before != frames_sent - sent_before || rdys_out - rdys_before != frames_sent - sent_before) begin
      errors++;
      $error("traffic did not complete: %0d frames sent, %0d delivered, %0d R_RDYs out",
             frames_sent - sent_before, frames_out - out_before, rdys_out - rdys_before);
    end
    check_empty_grants();
    close_ports();
  endtask

  // The bench's frames and R_RDYs are dropped while the core is in reset.
  task automatic flush_traffic();
    traffic = 1'b0;
    for (int p = 0; p < P; p++) begin
      rx_cur[p] = null;
      rx_q[p].delete();
      rdy_due[p].delete();
      rdy_vc[p].delete();
    end
  endtask

  // EMPTY_GRANTS of every port reads 0 after a reset and after traffic.
  task automatic check_empty_grants();
    for (int p = 0; p < P; p++)
      expect_read(slice_addr(p, 'h19), 32'h0);
  endtask

  // SEQUENCE
  integer order;
  integer frames;

  initial begin
    if (!$value$plusargs("order=%d", order))
      order = 0;
    if (!$value$plusargs("frames=%d", frames))
      frames = 4;
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH);
    if (order == 0) begin
      rst_core_n = 1'b1;
      #(2.0 * RESET_LENGTH);
      rst_reg_n = 1'b1;
    end else if (order == 1) begin
      rst_reg_n = 1'b1;
      #(2.0 * RESET_LENGTH);
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
    end
    repeat (300) @(posedge clk_core);
    bus_round();
    check_empty_grants();
    start_traffic(frames);
    finish_traffic();

    // core reset alone, in the middle of an access and of traffic
    start_traffic(frames);
    repeat (300) @(posedge clk_core);
    fork
      bus_touch();
      begin
        #(8.0 * REG_PERIOD);
        rst_core_n = 1'b0;
        flush_traffic();
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
      end
    join
    repeat (300) @(posedge clk_core);
    bus_round();
    check_empty_grants();
    start_traffic(frames);
    finish_traffic();

    // register reset alone, in the middle of an access
    @(posedge clk_reg);
    #0.3;
    reg_write = 1'b0;
    reg_addr = 16'h0100;
    reg_req = 1'b1;
    #(2.0 * REG_PERIOD);
    rst_reg_n = 1'b0;
    #0.5;
    reg_req = 1'b0;
    #(RESET_LENGTH);
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);
    bus_round();
    check_empty_grants();
    start_traffic(frames);
    finish_traffic();

    if (releases_timed != 2) begin
      errors++;
      $error("%0d core reset releases timed, expected 2", releases_timed);
    end
    if (core_checks < 1000 || reg_checks < 100) begin
      errors++;
      $error("too few checks: %0d core, %0d register", core_checks, reg_checks);
    end
    $display("order %0d: %0d core and %0d register cycles checked, %0d frames", order, core_checks, reg_checks,
             frames_out);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #0.1;
    repeat (16) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    #0.1;
    repeat (3) @(posedge clk_reg);
    reg_armed = 1'b1;
  end

  initial begin
    #400000;
    $error("watchdog");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule

// Every clock gate's enable is known at each rising clock edge once the
// core outputs are judged, so that no register is clocked by an unknown
// gated edge that the simulator would take as a rising one.
module xcheck_gate_enable (
  input wire CLK,
  input wire enable_latch
);

  always @(posedge CLK) begin
    if (xcheck_tb.core_armed && $isunknown(enable_latch)) begin
      xcheck_tb.errors++;
      if (xcheck_tb.errors < 20)
        $error("unknown enable of clock gate %m at %0t", $time);
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R xcheck_gate_enable u_xcheck_gate_enable (
  .CLK          (CLK),
  .enable_latch (enable_latch)
);
