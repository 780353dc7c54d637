// Top-level registers ID, STATUS and SCRATCH, and the core initialization count.
module xbar_top_regs (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        rb_req,
  input  wire        rb_write,
  input  wire [11:0] rb_addr,
  input  wire [31:0] rb_wdata,
  output reg         rb_ack,
  output reg  [31:0] rb_rdata,
  output reg         rb_error,
  output wire        initialized
);

  `include "xbar_params.vh"

  localparam [31:0] ID_VALUE = 32'h4A580000 + NUM_VC;

  localparam [11:0] ADDR_ID      = 12'h000;
  localparam [11:0] ADDR_STATUS  = 12'h001;
  localparam [11:0] ADDR_SCRATCH = 12'h002;

  // INITIALIZATION COUNT
  // Every partition leaves reset in the same cycle as this register, so 256
  // cycles here cover the slices' free list builds and route table clear.
  reg [8:0] init_count;

  always @(posedge clk_core) begin
    if (!rst_n)
      init_count <= 9'd0;
    else if (!init_count[8])
      init_count <= init_count + 9'd1;
  end

  assign initialized = init_count[8];

  // REGISTER ACCESS
  reg [31:0] scratch;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= 32'b0;
      rb_error <= 1'b0;
      scratch  <= 32'b0;
    end else begin
      rb_ack   <= rb_req;
      rb_rdata <= 32'b0;
      rb_error <= 1'b0;
      if (rb_req) begin
        case (rb_addr)
          ADDR_ID: begin
            rb_error <= rb_write;
            if (!rb_write)
              rb_rdata <= ID_VALUE;
          end
          ADDR_STATUS: begin
            rb_error <= rb_write;
            if (!rb_write)
              rb_rdata <= {31'b0, initialized};
          end
          ADDR_SCRATCH: begin
            if (rb_write)
              scratch <= rb_wdata;
            else
              rb_rdata <= scratch;
          end
          default: begin
            rb_error <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
