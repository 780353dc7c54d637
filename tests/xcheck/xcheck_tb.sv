`timescale 1ns/1fs

module xcheck_tb;

  `include "xbar_params.vh"

  localparam real CORE_PERIOD = 0.9345;
  localparam real REG_PERIOD = 4.0;
  localparam real RESET_LENGTH = 3.0 * REG_PERIOD;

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
  // Every input is known and idle, except the resets, which start unknown.
  logic         rst_core_n;
  logic         rst_reg_n;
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
  wire  [46:0]  scan_out;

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
    .scan_in           (47'b0),
    .scan_out          (scan_out)
  );

  integer errors = 0;
  integer core_checks = 0;
  integer reg_checks = 0;

  // CHECKS
  // Core outputs are judged from 16 clk_core cycles after the power-on
  // reset, register outputs from 3 clk_reg cycles after it. Data fields are judged only while their valid is high.
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown({mac_rx_ready, mac_tx_valid, mac_rdy_out_valid, mac_rdy_in_ready,
                      fab_rx_ready, fab_tx_valid, fab_rdy_out_valid, fab_rdy_in_ready, scan_out})) begin
        errors++;
        $error("unknown core control output at %0t", $time);
      end
      for (int p = 0; p < 12; p++) begin
        if (mac_tx_valid[p] === 1'b1 && $isunknown({mac_tx_last[p], mac_tx_half[p], mac_tx_vc[2*p +: 2]})) begin
          errors++;
          $error("unknown tx framing on MAC port %0d at %0t", p, $time);
        end
        if (mac_rdy_out_valid[p] === 1'b1 && $isunknown(mac_rdy_out_vc[2*p +: 2])) begin
          errors++;
          $error("unknown rdy_out_vc on MAC port %0d at %0t", p, $time);
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (fab_tx_valid[p] === 1'b1 && $isunknown({fab_tx_last[p], fab_tx_half[p], fab_tx_vc[2*p +: 2]})) begin
          errors++;
          $error("unknown tx framing on fabric link %0d at %0t", p, $time);
        end
        if (fab_rdy_out_valid[p] === 1'b1 && $isunknown(fab_rdy_out_vc[2*p +: 2])) begin
          errors++;
          $error("unknown rdy_out_vc on fabric link %0d at %0t", p, $time);
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_checks++;
      if ($isunknown({reg_ack, reg_error})) begin
        errors++;
        $error("unknown reg_ack or reg_error at %0t", $time);
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        errors++;
        $error("unknown reg_rdata at %0t", $time);
      end
    end
  end

  // REGISTER ACCESS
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

  // SEQUENCE
  // order 0: core reset released first, 1: register reset first, 2: together
  integer order;

  initial begin
    if (!$value$plusargs("order=%d", order))
      order = 0;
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

    // core reset alone, then register reset alone, each in the middle of an access
    fork
      bus_touch();
      begin
        #(8.0 * REG_PERIOD);
        rst_core_n = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
      end
    join
    repeat (300) @(posedge clk_core);
    bus_round();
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

    if (core_checks < 1000 || reg_checks < 100) begin
      errors++;
      $error("too few checks: %0d core, %0d register", core_checks, reg_checks);
    end
    $display("order %0d: %0d core and %0d register cycles checked", order, core_checks, reg_checks);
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
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
