// Register port bridge from the clk_reg four-phase handshake to the clk_core register bus.
module xbar_reg_bridge (
  // register side
  input  wire         clk_reg,
  input  wire         reg_rst_n,
  input  wire         core_reset_reg_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [31:0]  reg_rdata,
  output reg          reg_error,
  // core side
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         reg_reset_core_n,
  input  wire         initialized,
  output reg  [5:0]   rb_req,     // slices 0-3, scheduler, top registers
  output reg          rb_write,
  output reg  [11:0]  rb_addr,
  output reg  [31:0]  rb_wdata,
  input  wire [5:0]   rb_ack,
  input  wire [191:0] rb_rdata,
  input  wire [5:0]   rb_error
);

  localparam [1:0] REG_IDLE    = 2'd0;
  localparam [1:0] REG_REQUEST = 2'd1;
  localparam [1:0] REG_ABORT   = 2'd2;
  localparam [1:0] REG_ANSWER  = 2'd3;

  localparam [1:0] CORE_IDLE = 2'd0;
  localparam [1:0] CORE_WAIT = 2'd1;
  localparam [1:0] CORE_DONE = 2'd2;

  // CROSSING SIGNALS
  // The hold and answer registers are read in the other domain only while
  // the level handshake keeps them still.
  reg         xfer_req;
  reg         hold_write;
  reg  [15:0] hold_addr;
  reg  [31:0] hold_wdata;
  reg         xfer_ack;
  reg  [31:0] answer_rdata;
  reg         answer_error;
  wire        xfer_req_core;
  wire        xfer_ack_reg;

  xbar_sync2 u_req_sync (
    .clk (clk_core),
    .d   (xfer_req),
    .q   (xfer_req_core)
  );

  xbar_sync2 u_ack_sync (
    .clk (clk_reg),
    .d   (xfer_ack),
    .q   (xfer_ack_reg)
  );

  // REGISTER SIDE
  reg [1:0] reg_state;

  wire start = reg_rst_n && reg_state == REG_IDLE && reg_req && core_reset_reg_n && !xfer_ack_reg;

  // Hold registers load only when a request starts and are not reset, so
  // nothing changes them while the core side may be reading them.
  always @(posedge clk_reg) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_state <= REG_IDLE;
      xfer_req  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'b0;
      reg_error <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (start) begin
            xfer_req  <= 1'b1;
            reg_state <= REG_REQUEST;
          end
        end
        REG_REQUEST: begin
          if (!core_reset_reg_n) begin
            xfer_req  <= 1'b0;
            reg_state <= REG_ABORT;
          end else if (xfer_ack_reg) begin
            xfer_req  <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= answer_rdata;
            reg_error <= answer_error;
            reg_state <= REG_ANSWER;
          end
        end
        REG_ABORT: begin
          if (!xfer_ack_reg) begin
            reg_ack   <= 1'b1;
            reg_rdata <= 32'b0;
            reg_error <= 1'b1;
            reg_state <= REG_ANSWER;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack   <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // CORE SIDE
  // The answer registers keep their value through a core reset. The
  // register side can still take an answer in the two cycles in which its
  // synchronizers have not yet seen the reset, and it must then get the
  // answer that was given, not a cleared one.
  reg  [1:0]  core_state;
  reg  [5:0]  unit_select;
  reg         abandoned;   // register reset seen during the wait
  reg  [31:0] unit_rdata;
  integer     unit;

  wire [3:0]  hold_unit = hold_addr[15:12];
  wire        unit_ack = |(rb_ack & unit_select);
  wire        unit_error = |(rb_error & unit_select);

  always @* begin
    unit_rdata = 32'b0;
    for (unit = 0; unit < 6; unit = unit + 1)
      unit_rdata = unit_rdata | ({32{unit_select[unit]}} & rb_rdata[32*unit +: 32]);
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      core_state   <= CORE_IDLE;
      unit_select  <= 6'b0;
      rb_req       <= 6'b0;
      rb_write     <= 1'b0;
      rb_addr      <= 12'b0;
      rb_wdata     <= 32'b0;
      xfer_ack     <= 1'b0;
      abandoned    <= 1'b0;
    end else begin
      rb_req <= 6'b0;
      case (core_state)
        CORE_IDLE: begin
          if (xfer_req_core && reg_reset_core_n && initialized) begin
            rb_write <= hold_write;
            rb_addr  <= hold_addr[11:0];
            rb_wdata <= hold_wdata;
            abandoned <= 1'b0;
            if (hold_unit < 4'd6) begin
              unit_select <= 6'b1 << hold_unit;
              rb_req      <= 6'b1 << hold_unit;
              core_state  <= CORE_WAIT;
            end else begin
              answer_rdata <= 32'b0;
              answer_error <= 1'b1;
              xfer_ack     <= 1'b1;
              core_state   <= CORE_DONE;
            end
          end
        end
        // A register reset does not end the wait, because the unit answers
        // the access it was given in any case. The answer is then dropped,
        // so it cannot be taken for the answer to the next request.
        CORE_WAIT: begin
          if (!reg_reset_core_n)
            abandoned <= 1'b1;
          if (unit_ack) begin
            answer_rdata <= unit_rdata;
            answer_error <= unit_error;
            if (abandoned || !reg_reset_core_n) begin
              core_state <= CORE_IDLE;
            end else begin
              xfer_ack   <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end
        default: begin
          if (!xfer_req_core || !reg_reset_core_n) begin
            xfer_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
