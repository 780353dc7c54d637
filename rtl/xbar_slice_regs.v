// Register bus decode, port registers and event counters of a slice.
module xbar_slice_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         init_done,
  input  wire         rb_req,
  input  wire         rb_write,
  input  wire [11:0]  rb_addr,
  input  wire [31:0]  rb_wdata,
  output reg          rb_ack,
  output reg  [31:0]  rb_rdata,
  output reg          rb_error,
  output reg          rt_start,
  output wire         rt_write,
  output wire [7:0]   rt_addr,
  output wire [31:0]  rt_wdata,
  input  wire         rt_done,
  input  wire [31:0]  rt_rdata,
  output reg  [3:0]   ctrl_write,
  output wire [1:0]   ctrl_wdata,
  input  wire [3:0]   port_enable,
  input  wire [3:0]   port_link_reset,
  input  wire [3:0]   port_idle,
  input  wire [3:0]   port_gates_closed,
  input  wire [3:0]   port_initializing,
  input  wire [3:0]   counter_clear,
  input  wire [39:0]  count_event,     // 10 a port, in counter address order
  output wire [127:0] rx_credit        // 32 a port, 8 a VC
);

  `include "xbar_params.vh"

  localparam [1:0] ST_IDLE  = 2'd0;
  localparam [1:0] ST_WAIT  = 2'd1;
  localparam [1:0] ST_EXEC  = 2'd2;
  localparam [1:0] ST_ROUTE = 2'd3;

  // REQUEST
  reg [1:0]  state;
  reg        req_write;
  reg [11:0] req_addr;
  reg [31:0] req_wdata;

  always @(posedge clk) begin
    if (rb_req && state == ST_IDLE) begin
      req_write <= rb_write;
      req_addr <= rb_addr;
      req_wdata <= rb_wdata;
    end
  end

  // DECODE
  wire [1:0] port = req_addr[7:6];
  wire [5:0] offset = req_addr[5:0];
  wire [1:0] credit_vc = offset[1:0];
  wire [3:0] counter_index = offset[3:0];

  wire is_route = (req_addr[11:8] == 4'h0);
  wire is_port = (req_addr[11:8] == 4'h1);
  wire is_ctrl = is_port & (offset == 6'h00);
  wire is_status = is_port & (offset == 6'h01);
  wire is_credit = is_port & (offset[5:2] == 4'h1);
  wire is_counter = is_port & (offset[5:4] == 2'b01) & (counter_index <= 4'h9);
  wire credit_used = ({30'd0, credit_vc} < NUM_VC);

  wire [5:0] counter_slot = {4'd0, port} * 6'd10 + {2'd0, counter_index};

  wire ctrl_fault = req_wdata[1] & req_wdata[0];
  wire ctrl_refused = port_link_reset[port];
  wire mapped = is_route | is_ctrl | is_status | is_credit | is_counter;
  wire read_only = is_status | is_counter;
  wire fault = ~mapped | (req_write & read_only) | (req_write & is_ctrl & (ctrl_fault | ctrl_refused));

  // PORT REGISTERS
  reg [7:0] credit [0:15];
  integer   entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (!rst_n)
        credit[entry] <= 8'd0;
      else if (state == ST_EXEC && req_write && is_credit && credit_used && !fault && {port, credit_vc} == entry[3:0])
        credit[entry] <= req_wdata[7:0];
    end
  end

  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : gen_credit
      assign rx_credit[8*g +: 8] = credit[g];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      ctrl_write <= 4'd0;
    else if (state == ST_EXEC && req_write && is_ctrl && !fault)
      ctrl_write <= 4'd1 << port;
    else
      ctrl_write <= 4'd0;
  end

  reg [1:0] ctrl_data;

  always @(posedge clk) begin
    if (state == ST_EXEC)
      ctrl_data <= req_wdata[1:0];
  end

  assign ctrl_wdata = ctrl_data;

  // EVENT COUNTERS
  reg [15:0] counter [0:39];
  integer    index;

  always @(posedge clk) begin
    for (index = 0; index < 40; index = index + 1) begin
      if (!rst_n || counter_clear[index / 10])
        counter[index] <= 16'd0;
      else if (count_event[index])
        counter[index] <= counter[index] + 16'd1;
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @* begin
    read_value = 32'd0;
    if (is_ctrl)
      read_value[1:0] = {port_link_reset[port], port_enable[port]};
    if (is_status)
      read_value[2:0] = {port_initializing[port], port_gates_closed[port], port_idle[port]};
    if (is_credit && credit_used)
      read_value[7:0] = credit[{port, credit_vc}];
    if (is_counter)
      read_value[15:0] = counter[counter_slot];
  end

  // ROUTE TABLE ACCESS
  assign rt_write = req_write;
  assign rt_addr = req_addr[7:0];
  assign rt_wdata = {req_wdata[31], 25'd0, req_wdata[5:0]};

  // ACCESS SEQUENCE
  // An access caught during initialization is held until it is done.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      rb_ack <= 1'b0;
      rb_error <= 1'b0;
      rt_start <= 1'b0;
    end else begin
      rb_ack <= 1'b0;
      rt_start <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (rb_req)
            state <= ST_WAIT;
        end
        ST_WAIT: begin
          if (init_done && is_route) begin
            rt_start <= 1'b1;
            state <= ST_ROUTE;
          end else if (init_done) begin
            state <= ST_EXEC;
          end
        end
        ST_EXEC: begin
          rb_ack <= 1'b1;
          rb_error <= fault;
          rb_rdata <= (fault || req_write) ? 32'd0 : read_value;
          state <= ST_IDLE;
        end
        default: begin
          if (rt_done) begin
            rb_ack <= 1'b1;
            rb_error <= 1'b0;
            rb_rdata <= req_write ? 32'd0 : rt_rdata;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
