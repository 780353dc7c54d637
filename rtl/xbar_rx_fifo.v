// Small register FIFO for the receive and link-memory queues of a port.
module xbar_rx_fifo #(
  parameter integer WIDTH      = 8,
  parameter integer DEPTH_LOG2 = 2
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output wire [WIDTH-1:0]      head,
  output wire                  empty,
  output wire                  full,
  output wire [DEPTH_LOG2:0]   count
);

  localparam integer DEPTH = 1 << DEPTH_LOG2;
  localparam [DEPTH_LOG2:0] DEPTH_COUNT = DEPTH[DEPTH_LOG2:0];

  reg [WIDTH-1:0]      slots [0:DEPTH-1];
  reg [DEPTH_LOG2-1:0] read_ptr;
  reg [DEPTH_LOG2-1:0] write_ptr;
  reg [DEPTH_LOG2:0]   used;

  wire do_pop  = pop & (used != 0);
  wire do_push = push & ((used != DEPTH_COUNT) | do_pop);

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= {DEPTH_LOG2{1'b0}};
      write_ptr <= {DEPTH_LOG2{1'b0}};
      used      <= {(DEPTH_LOG2+1){1'b0}};
    end else begin
      if (do_pop)
        read_ptr <= read_ptr + 1'b1;
      if (do_push)
        write_ptr <= write_ptr + 1'b1;
      used <= used + {{DEPTH_LOG2{1'b0}}, do_push} - {{DEPTH_LOG2{1'b0}}, do_pop};
    end
  end

  // STORAGE
  always @(posedge clk) begin
    if (do_push)
      slots[write_ptr] <= push_data;
  end

  assign head  = slots[read_ptr];
  assign empty = (used == 0);
  assign full  = (used == DEPTH_COUNT);
  assign count = used;

endmodule
