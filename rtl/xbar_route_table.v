// Route table shared by the four ports' lookups and the register bus.
module xbar_route_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [2:0]  slot_phase,
  input  wire [3:0]  lk_req,
  input  wire [31:0] lk_domain,    // 8 bits a port
  output reg  [3:0]  lk_ack,
  output reg  [31:0] lk_entry,     // shared by the ports, valid with lk_ack
  input  wire        rt_start,
  input  wire        rt_write,
  input  wire [7:0]  rt_addr,
  input  wire [31:0] rt_wdata,
  output reg         rt_done,
  output wire [31:0] rt_rdata,
  output reg         clear_busy
);

  // CLEAR AFTER RESET
  reg [7:0] clear_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255)
        clear_busy <= 1'b0;
    end
  end

  // OPEN REQUESTS
  // A port asks at word 4 of a frame, so its lookups are at least five
  // cycles apart, and it owns phases p and p+4, so each is served within
  // four cycles. One open lookup a port is therefore enough.
  reg [3:0]  lk_pending;
  reg [7:0]  lk_open_domain [0:3];
  reg        reg_pending;
  reg        reg_write;
  reg [7:0]  reg_addr;
  reg [31:0] reg_wdata;

  // A phase whose owner has nothing open goes to the register bus, or
  // else to the lowest port with a lookup open.
  wire [1:0] owner = slot_phase[1:0];
  wire       owner_serve = ~clear_busy & lk_pending[owner];
  wire       reg_serve = ~clear_busy & ~owner_serve & reg_pending;
  wire       spare_serve = ~clear_busy & ~owner_serve & ~reg_pending & (lk_pending != 4'd0);
  wire [1:0] spare_port = lk_pending[0] ? 2'd0 : (lk_pending[1] ? 2'd1 : (lk_pending[2] ? 2'd2 : 2'd3));
  wire       lk_serve = owner_serve | spare_serve;
  wire [1:0] lk_port = owner_serve ? owner : spare_port;
  wire [3:0] lk_pop = {4{lk_serve}} & (4'd1 << lk_port);

  integer p;

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (!rst_n)
        lk_pending[p] <= 1'b0;
      else if (lk_req[p])
        lk_pending[p] <= 1'b1;
      else if (lk_pop[p])
        lk_pending[p] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (lk_req[p])
        lk_open_domain[p] <= lk_domain[8*p +: 8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      reg_pending <= 1'b0;
    else if (rt_start)
      reg_pending <= 1'b1;
    else if (reg_serve)
      reg_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (rt_start) begin
      reg_write <= rt_write;
      reg_addr <= rt_addr;
      reg_wdata <= rt_wdata;
    end
  end

  // MEMORY
  wire        ram_ce = clear_busy | lk_serve | reg_serve;
  wire        ram_we = clear_busy | (reg_serve & reg_write);
  wire [7:0]  lk_addr = lk_open_domain[lk_port];
  wire [7:0]  ram_addr = clear_busy ? clear_addr : (lk_serve ? lk_addr : reg_addr);
  wire [31:0] ram_wdata = clear_busy ? 32'd0 : reg_wdata;
  wire [31:0] ram_rdata;

  xbar_sram_256x32 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata)
  );

  // ANSWER
  reg [3:0] lk_read;
  reg       reg_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      lk_read <= 4'd0;
      reg_read <= 1'b0;
      lk_ack <= 4'd0;
      rt_done <= 1'b0;
    end else begin
      lk_read <= lk_pop;
      reg_read <= reg_serve;
      lk_ack <= lk_read;
      rt_done <= reg_read;
    end
  end

  always @(posedge clk) begin
    if (lk_read != 4'd0 || reg_read)
      lk_entry <= ram_rdata;
  end

  assign rt_rdata = lk_entry;

endmodule
