`timescale 1ns/1fs

module top_tb;

  localparam real CORE_PERIOD = 0.9345;
  localparam real REG_PERIOD = 4.0;
  real RESET_LENGTH = 3.0 * REG_PERIOD;  // +reset_ns= to try shorter resets

  initial begin
    real length;
    if ($value$plusargs("reset_ns=%f", length))
      RESET_LENGTH = length;
  end
  localparam integer ACK_TIMEOUT = 200;   // clk_reg cycles

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #0.2;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.1;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // DUT
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;

  // power-on reset with an edge, so the synchronizers act at once
  initial begin
    #0.05;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 16'h0;
  logic [31:0]  reg_wdata = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;
  wire  [11:0]  mac_rx_ready;
  wire  [11:0]  mac_tx_valid;
  wire  [767:0] mac_tx_data;
  wire  [11:0]  mac_tx_last;
  wire  [11:0]  mac_tx_half;
  wire  [23:0]  mac_tx_vc;
  wire  [11:0]  mac_rdy_out_valid;
  wire  [23:0]  mac_rdy_out_vc;
  wire  [11:0]  mac_rdy_in_ready;
  wire  [3:0]   fab_rx_ready;
  wire  [3:0]   fab_tx_valid;
  wire  [255:0] fab_tx_data;
  wire  [3:0]   fab_tx_last;
  wire  [3:0]   fab_tx_half;
  wire  [7:0]   fab_tx_vc;
  wire  [3:0]   fab_rdy_out_valid;
  wire  [7:0]   fab_rdy_out_vc;
  wire  [3:0]   fab_rdy_in_ready;
  wire  [48:0]  scan_out;

  xbar_top dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .mac_rx_valid      (12'b0),
    .mac_rx_ready      (mac_rx_ready),
    .mac_rx_data       (768'b0),
    .mac_rx_last       (12'b0),
    .mac_rx_half       (12'b0),
    .mac_rx_error      (12'b0),
    .mac_rx_vc         (24'b0),
    .mac_tx_valid      (mac_tx_valid),
    .mac_tx_ready      (12'hfff),
    .mac_tx_data       (mac_tx_data),
    .mac_tx_last       (mac_tx_last),
    .mac_tx_half       (mac_tx_half),
    .mac_tx_vc         (mac_tx_vc),
    .mac_rdy_out_valid (mac_rdy_out_valid),
    .mac_rdy_out_ready (12'hfff),
    .mac_rdy_out_vc    (mac_rdy_out_vc),
    .mac_rdy_in_valid  (12'b0),
    .mac_rdy_in_ready  (mac_rdy_in_ready),
    .mac_rdy_in_vc     (24'b0),
    .fab_rx_valid      (4'b0),
    .fab_rx_ready      (fab_rx_ready),
    .fab_rx_data       (256'b0),
    .fab_rx_last       (4'b0),
    .fab_rx_half       (4'b0),
    .fab_rx_error      (4'b0),
    .fab_rx_vc         (8'b0),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_ready      (4'hf),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_last       (fab_tx_last),
    .fab_tx_half       (fab_tx_half),
    .fab_tx_vc         (fab_tx_vc),
    .fab_rdy_out_valid (fab_rdy_out_valid),
    .fab_rdy_out_ready (4'hf),
    .fab_rdy_out_vc    (fab_rdy_out_vc),
    .fab_rdy_in_valid  (4'b0),
    .fab_rdy_in_ready  (fab_rdy_in_ready),
    .fab_rdy_in_vc     (8'b0),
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

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  // STUB CONTROLS
  task automatic set_cells(input logic [1151:0] cells);
    dut.u_slice0.drive_xo_cell = cells[287:0];
    dut.u_slice1.drive_xo_cell = cells[575:288];
    dut.u_slice2.drive_xo_cell = cells[863:576];
    dut.u_slice3.drive_xo_cell = cells[1151:864];
  endtask

  task automatic set_selects(input logic [15:0] valid, input logic [63:0] port);
    dut.u_sched.drive_xsel_valid = valid;
    dut.u_sched.drive_xsel_in = port;
  endtask

  function automatic logic [31:0] unit_requests(input integer unit);
    case (unit)
      0: return dut.u_slice0.request_count;
      1: return dut.u_slice1.request_count;
      2: return dut.u_slice2.request_count;
      3: return dut.u_slice3.request_count;
      default: return dut.u_sched.request_count;
    endcase
  endfunction

  function automatic logic [31:0] violations();
    return dut.u_slice0.violation_count + dut.u_slice1.violation_count
      + dut.u_slice2.violation_count + dut.u_slice3.violation_count
      + dut.u_sched.violation_count;
  endfunction

  task automatic set_slice_delay(input logic [7:0] delay);
    dut.u_slice0.answer_delay = delay;
    dut.u_slice1.answer_delay = delay;
    dut.u_slice2.answer_delay = delay;
    dut.u_slice3.answer_delay = delay;
  endtask

  // CROSSBAR CHECK
  // Every cycle, output j must hold three cycles later what its select named
  // at the slice output register, and an all-zero word without a select.
  logic [1151:0] history_cell [0:2];
  logic [15:0]   history_valid [0:2];
  logic [63:0]   history_port [0:2];
  integer        history_depth = 0;
  logic          xbar_check = 1'b0;
  integer        xbar_checked = 0;

  always @(negedge clk_core) begin
    if (!xbar_check) begin
      history_depth = 0;
    end else begin
      if (history_depth == 3) begin
        for (int j = 0; j < 16; j++) begin
          logic [71:0] expected;
          logic [71:0] actual;
          expected = 72'b0;
          if (history_valid[2][j])
            expected = history_cell[2][72*history_port[2][4*j +: 4] +: 72];
          actual = dut.xbar_out_cell[72*j +: 72];
          if (actual !== expected)
            fail($sformatf("output %0d: %h, expected %h", j, actual, expected));
          xbar_checked++;
        end
      end
      history_cell[2] = history_cell[1];
      history_valid[2] = history_valid[1];
      history_port[2] = history_port[1];
      history_cell[1] = history_cell[0];
      history_valid[1] = history_valid[0];
      history_port[1] = history_port[0];
      history_cell[0] = dut.xbar_in_cell;
      history_valid[0] = dut.xsel_valid;
      history_port[0] = dut.xsel_in;
      if (history_depth < 3)
        history_depth++;
    end
  end

  function automatic logic [71:0] cell_word(input integer port, input integer slot, input integer word);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[63:56] = port[7:0];
    data[55:48] = word[7:0];
    data[47:32] = slot[15:0];
    return {1'b0, port[1:0], word == 7, 1'b0, word == 7, word == 0, 1'b1, data};
  endfunction

  // One slot of eight words: input i sends to the outputs whose select names it.
  task automatic run_slot(input logic [15:0] valid, input logic [63:0] port, input integer slot);
    for (int word = 0; word < 8; word++) begin
      logic [1151:0] cells;
      for (int i = 0; i < 16; i++)
        cells[72*i +: 72] = cell_word(i, slot, word);
      @(posedge clk_core);
      #0.1;
      set_cells(cells);
      set_selects(valid, port);
    end
  endtask

  task automatic xbar_tests();
    integer slot;
    logic [63:0] port;
    logic [15:0] valid;
    integer start_count;
    xbar_check = 1'b1;
    start_count = xbar_checked;
    slot = 0;

    // every input to every output, one pair at a time
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        port = 64'b0;
        port[4*j +: 4] = i[3:0];
        valid = 16'b0;
        valid[j] = 1'b1;
        run_slot(valid, port, slot);
        slot++;
      end
    end

    // back-to-back cells from changing inputs, every output
    for (int shift = 0; shift < 16; shift++) begin
      for (int j = 0; j < 16; j++)
        port[4*j +: 4] = (j + shift) % 16;
      run_slot(16'hffff, port, slot);
      slot++;
    end

    // random permutations with idle outputs
    for (int n = 0; n < 400; n++) begin
      int order [16];
      for (int i = 0; i < 16; i++)
        order[i] = i;
      order.shuffle();
      for (int j = 0; j < 16; j++)
        port[4*j +: 4] = order[j][3:0];
      valid = 16'($urandom) | 16'($urandom);
      run_slot(valid, port, slot);
      slot++;
    end

    // a select that changes inside a slot
    for (int n = 0; n < 64; n++) begin
      @(posedge clk_core);
      #0.1;
      set_cells({32{$urandom, 4'($urandom)}});
      set_selects(16'($urandom), {$urandom, $urandom});
    end

    set_selects(16'b0, 64'b0);
    set_cells(1152'b0);
    repeat (4) @(posedge clk_core);
    xbar_check = 1'b0;
    if (xbar_checked - start_count < 16 * 8 * 600)
      fail("crossbar check ran too few cycles");
    $display("crossbar: %0d output words checked", xbar_checked - start_count);
  endtask

  // REGISTER PORT
  // The host drives away from the clk_reg edges and samples at the falling edge.
  logic host_abort = 1'b0;

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output integer cycles);
    @(posedge clk_reg);
    #0.3;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    rdata = 32'hx;
    error = 1'bx;
    while (1) begin
      @(negedge clk_reg);
      cycles++;
      if (reg_ack === 1'b1 || host_abort || cycles > ACK_TIMEOUT)
        break;
    end
    if (reg_ack === 1'b1) begin
      rdata = reg_rdata;
      error = reg_error;
    end else if (!host_abort) begin
      fail($sformatf("no reg_ack for address %h", addr));
    end
    @(posedge clk_reg);
    #0.3;
    reg_req = 1'b0;
    if (!host_abort) begin
      while (reg_ack !== 1'b0)
        @(negedge clk_reg);
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic error_value);
    logic [31:0] rdata;
    logic error;
    integer cycles;
    reg_access(1'b0, addr, 32'h0, rdata, error, cycles);
    if (error !== error_value || (!error_value && rdata !== value) || (error_value && rdata !== 32'h0))
      fail($sformatf("read %h: %h error %b, expected %h error %b", addr, rdata, error, value, error_value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic error_value);
    logic [31:0] rdata;
    logic error;
    integer cycles;
    reg_access(1'b1, addr, value, rdata, error, cycles);
    if (error !== error_value)
      fail($sformatf("write %h: error %b, expected %b", addr, error, error_value));
  endtask

  // The register port handshake must hold at every falling edge.
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;

  logic reset_at_edge = 1'b0;

  always @(posedge clk_reg)
    reset_at_edge = !rst_reg_n;

  always @(negedge clk_reg) begin
    if (!reset_at_edge && reg_ack === 1'b1 && !previous_ack && !previous_req)
      fail("reg_ack rose without reg_req");
    if (!reset_at_edge && reg_ack === 1'b0 && previous_ack && previous_req && reg_req)
      fail("reg_ack fell while reg_req was high");
    if (reset_at_edge && reg_ack !== 1'b0)
      fail("reg_ack high in register reset");
    previous_req = reg_req;
    previous_ack = reg_ack;
  end

  task automatic wait_initialized();
    repeat (300) @(posedge clk_core);
  endtask

  task automatic register_tests();
    logic [31:0] rdata;
    logic error;
    integer cycles;
    integer worst [0:5];
    logic [31:0] count_before [0:4];

    // top registers
    expect_read(16'h5000, 32'h4A580004, 1'b0);
    expect_read(16'h5001, 32'h1, 1'b0);
    expect_read(16'h5002, 32'h0, 1'b0);
    expect_write(16'h5002, 32'hA5C3_0F96, 1'b0);
    expect_read(16'h5002, 32'hA5C3_0F96, 1'b0);
    expect_write(16'h5000, 32'h1234_5678, 1'b1);
    expect_write(16'h5001, 32'h1234_5678, 1'b1);
    expect_read(16'h5000, 32'h4A580004, 1'b0);
    expect_read(16'h5003, 32'h0, 1'b1);
    expect_write(16'h5fff, 32'h1, 1'b1);
    expect_read(16'h5002, 32'hA5C3_0F96, 1'b0);

    // units without registers
    for (int unit = 6; unit < 16; unit++) begin
      expect_read({unit[3:0], 12'h002}, 32'h0, 1'b1);
      expect_write({unit[3:0], 12'h002}, 32'h0, 1'b1);
    end

    // every unit in turn, each write seen once and only by its own unit
    for (int unit = 0; unit < 5; unit++)
      count_before[unit] = unit_requests(unit);
    for (int unit = 0; unit < 5; unit++)
      for (int a = 0; a < 16; a++)
        expect_write({unit[3:0], 8'h0, a[3:0]}, {unit[7:0], 8'h5A, 8'(a), 8'hC3}, 1'b0);
    for (int unit = 0; unit < 5; unit++)
      for (int a = 0; a < 16; a++)
        expect_read({unit[3:0], 8'h0, a[3:0]}, {unit[7:0], 8'h5A, 8'(a), 8'hC3}, 1'b0);
    for (int unit = 0; unit < 5; unit++) begin
      expect_read({unit[3:0], 12'h010}, 32'h0, 1'b1);
      expect_write({unit[3:0], 12'hfff}, 32'h0, 1'b1);
      if (unit_requests(unit) - count_before[unit] != 34)
        fail($sformatf("unit %0d saw %0d requests, expected 34", unit, unit_requests(unit) - count_before[unit]));
    end

    // latency in clk_reg cycles from reg_req raised to reg_ack seen
    for (int unit = 0; unit < 6; unit++)
      worst[unit] = 0;
    for (int n = 0; n < 40; n++) begin
      for (int unit = 0; unit < 6; unit++) begin
        #($urandom_range(0, 3999) * 0.001);
        reg_access(1'b0, {unit[3:0], 12'h001}, 32'h0, rdata, error, cycles);
        if (cycles > worst[unit])
          worst[unit] = cycles;
      end
    end
    $display("latency: slices %0d %0d %0d %0d, scheduler %0d, top %0d clk_reg cycles (stand-in answers after %0d and %0d clk_core cycles)",
      worst[0], worst[1], worst[2], worst[3], worst[4], worst[5], dut.u_slice0.answer_delay, dut.u_sched.answer_delay);
    for (int unit = 0; unit < 6; unit++)
      if (worst[unit] > 40)
        fail("access above 40 clk_reg cycles");

    // slowest slice answer that still fits the 40 cycles
    set_slice_delay(8'd100);
    worst[0] = 0;
    for (int n = 0; n < 20; n++) begin
      #($urandom_range(0, 3999) * 0.001);
      reg_access(1'b0, 16'h2001, 32'h0, rdata, error, cycles);
      if (cycles > worst[0])
        worst[0] = cycles;
    end
    $display("latency: slice answering after 100 clk_core cycles: %0d clk_reg cycles", worst[0]);
    set_slice_delay(8'd3);
  endtask

  // RESET SWEEPS
  // An access is started and one reset (or both) is asserted for the
  // minimum length at an offset swept across the whole access.
  integer caught = 0;

  task automatic reset_trial(input integer kind, input real offset);
    logic [31:0] rdata;
    logic error;
    integer cycles;
    logic [31:0] start_count;
    logic [31:0] value;
    integer unit;
    logic write;
    unit = $urandom_range(0, 5);
    write = $urandom_range(0, 1);
    value = $urandom;
    start_count = (unit < 5) ? unit_requests(unit) : 32'h0;
    host_abort = 1'b0;
    fork
      begin
        reg_access(write, {unit[3:0], 12'h003 - 12'(unit == 5)}, value, rdata, error, cycles);
      end
      begin
        #(offset);
        if (kind != 1)
          rst_core_n = 1'b0;
        if (kind != 0) begin
          rst_reg_n = 1'b0;
          host_abort = 1'b1;
        end
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    join
    if (kind == 0 && error !== 1'b1 && error !== 1'b0)
      fail("core reset: access ended without an answer");
    if (kind == 0 && error === 1'b1 && rdata !== 32'h0)
      fail("core reset: failed access returned data");
    if (kind == 0 && error === 1'b1)
      caught++;
    if (unit < 5 && unit_requests(unit) - start_count > 1)
      fail($sformatf("access executed %0d times", unit_requests(unit) - start_count));
    @(posedge clk_reg);
    host_abort = 1'b0;
    #(RESET_LENGTH);
    if (reg_ack !== 1'b0)
      fail("reg_ack high after the reset");

    // the next access waits for initialization and is then carried out
    if (kind != 1) begin
      expect_read(16'h5002, 32'h0, 1'b0);
    end
    expect_write(16'h5002, value, 1'b0);
    expect_read(16'h5002, value, 1'b0);
    if (unit < 5) begin
      expect_write({unit[3:0], 12'h004}, ~value, 1'b0);
      expect_read({unit[3:0], 12'h004}, ~value, 1'b0);
    end
  endtask

  task automatic reset_tests();
    integer trials [0:2];
    string names [0:2];
    names[0] = "core reset alone";
    names[1] = "register reset alone";
    names[2] = "both resets";
    for (int kind = 0; kind < 3; kind++) begin
      trials[kind] = 0;
      for (int delay = 0; delay < 3; delay++) begin
        set_slice_delay(delay == 0 ? 8'd1 : delay == 1 ? 8'd12 : 8'd40);
        dut.u_sched.answer_delay = delay == 0 ? 8'd1 : 8'd6;
        for (real offset = 0.0; offset < 60.0; offset = offset + 0.37) begin
          reset_trial(kind, offset);
          trials[kind]++;
        end
      end
      $display("%s: %0d trials", names[kind], trials[kind]);
      if (kind == 0) begin
        $display("core reset alone: %0d accesses ended with reg_error", caught);
        if (caught < trials[0] / 4)
          fail("core reset caught too few accesses");
      end
    end
    set_slice_delay(8'd3);
    dut.u_sched.answer_delay = 8'd1;
  endtask

  // RUN
  initial begin
    logic [31:0] rdata;
    logic error;
    integer cycles;

    // access held back until the core is out of reset and initialized
    #(RESET_LENGTH);
    rst_reg_n = 1'b1;
    fork
      begin
        reg_access(1'b0, 16'h5001, 32'h0, rdata, error, cycles);
        if (rdata !== 32'h1 || error !== 1'b0)
          fail("STATUS read during reset");
        if (cycles < 60)
          fail($sformatf("access during reset answered after %0d cycles", cycles));
        $display("access waiting on reset and initialization: %0d clk_reg cycles", cycles);
      end
      begin
        #(5.0 * REG_PERIOD);
        rst_core_n = 1'b1;
      end
    join

    xbar_tests();
    register_tests();
    reset_tests();
    xbar_tests();

    if (violations() != 0)
      fail($sformatf("%0d register bus requests during init or while busy", violations()));
    if (errors == 0)
      $display("TOP UNIT PASS");
    else
      $fatal(1, "TOP UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "TOP UNIT FAIL: watchdog");
  end

endmodule
