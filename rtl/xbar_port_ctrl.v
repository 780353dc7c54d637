// Enable, drain, link reset, clock gates and R_RDY paths of one port.
module xbar_port_ctrl (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       core_init,
  input  wire       ctrl_write,
  input  wire [1:0] ctrl_wdata,      // [0] enable, [1] link_reset
  input  wire       rx_idle,
  input  wire       buf_empty,
  input  wire       init_busy,
  input  wire       egress_empty,
  input  wire       egress_in_idle,
  input  wire       sch_port_idle,
  input  wire       rdy_deq,
  input  wire [1:0] rdy_deq_vc,
  input  wire       rdy_drop,
  input  wire [1:0] rdy_drop_vc,
  output wire       rx_gclk,
  output wire       tx_gclk,
  output reg        unit_rst_n,
  output wire       rx_enable,
  output reg        port_enable,
  output reg        link_reset,
  output reg        link_reset_next,
  output wire       idle,
  output wire       gates_closed,
  output wire       initializing,
  output reg        counter_clear,
  output reg        rdy_out_valid,
  output reg  [1:0] rdy_out_vc,
  input  wire       rdy_out_ready,
  input  wire       rdy_in_valid,
  input  wire [1:0] rdy_in_vc,
  output reg        rdy_in_ready,
  output reg        frame_free,
  output reg  [1:0] frame_vc
);

  `include "xbar_params.vh"

  localparam [1:0] ST_RUN   = 2'd0;
  localparam [1:0] ST_DRAIN = 2'd1;
  localparam [1:0] ST_CLEAR = 2'd2;
  localparam [1:0] ST_INIT  = 2'd3;

  reg [1:0] state;

  // R_RDY REQUEST COUNTS
  reg  [7:0]        rdy_count [0:NUM_VC-1];
  reg  [1:0]        rdy_pointer;
  reg  [NUM_VC-1:0] rdy_owed;                     // count above zero, in flops
  reg  [1:0]        rdy_pick;
  reg               rdy_found;
  reg  [NUM_VC-1:0] rdy_inc_deq;
  reg  [NUM_VC-1:0] rdy_inc_drop;
  reg  [NUM_VC-1:0] rdy_dec;
  integer           step;
  integer           pick_vc;
  integer           count_vc;
  integer           vc_index;

  // round robin from the pointer, the last hit of the loop wins
  always @* begin
    rdy_pick = 2'd0;
    rdy_found = 1'b0;
    for (step = NUM_VC - 1; step >= 0; step = step - 1) begin
      pick_vc = ({30'd0, rdy_pointer} + step) % NUM_VC;
      if (rdy_owed[pick_vc]) begin
        rdy_pick = pick_vc[1:0];
        rdy_found = 1'b1;
      end
    end
  end

  wire rdy_take = rdy_found & (~rdy_out_valid | rdy_out_ready);
  wire rdy_none = ~rdy_found & ~rdy_out_valid;

  always @* begin
    for (count_vc = 0; count_vc < NUM_VC; count_vc = count_vc + 1) begin
      rdy_inc_deq[count_vc] = rdy_deq & (rdy_deq_vc == count_vc[1:0]);
      rdy_inc_drop[count_vc] = rdy_drop & (rdy_drop_vc == count_vc[1:0]);
      rdy_dec[count_vc] = rdy_take & (rdy_pick == count_vc[1:0]);
    end
  end

  // The take decision comes late, so it only selects between counts formed
  // ahead of it.
  reg  [7:0]        rdy_count_next [0:NUM_VC-1];
  reg  [7:0]        count_up1;
  reg  [7:0]        count_up2;
  reg  [7:0]        count_down;
  reg               net_up1;
  reg               net_up2;
  reg               net_down;

  always @* begin
    for (count_vc = 0; count_vc < NUM_VC; count_vc = count_vc + 1) begin
      count_up1 = (rdy_count[count_vc] == 8'hff) ? 8'hff : rdy_count[count_vc] + 8'd1;
      count_up2 = (rdy_count[count_vc] >= 8'hfe) ? 8'hff : rdy_count[count_vc] + 8'd2;
      count_down = rdy_count[count_vc] - 8'd1;
      net_up2 = rdy_inc_deq[count_vc] & rdy_inc_drop[count_vc] & ~rdy_dec[count_vc];
      net_up1 = (rdy_inc_deq[count_vc] ^ rdy_inc_drop[count_vc]) & ~rdy_dec[count_vc]
              | rdy_inc_deq[count_vc] & rdy_inc_drop[count_vc] & rdy_dec[count_vc];
      net_down = ~rdy_inc_deq[count_vc] & ~rdy_inc_drop[count_vc] & rdy_dec[count_vc];
      rdy_count_next[count_vc] = ({8{net_up2}} & count_up2) | ({8{net_up1}} & count_up1)
                               | ({8{net_down}} & count_down)
                               | ({8{~net_up2 & ~net_up1 & ~net_down}} & rdy_count[count_vc]);
    end
  end

  // IDLE FILTER
  // The idle inputs come from registers inside the units, which can lag a
  // word taken on the stream pins by a cycle or two. Idle and the drain
  // condition are therefore taken only after four quiet cycles in a row.
  wire idle_now = rx_idle & buf_empty & ~init_busy & sch_port_idle & egress_empty & rdy_none;
  wire drain_now = rx_idle & sch_port_idle & egress_in_idle;
  reg [1:0] idle_count;
  reg [1:0] drain_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 2'd0;
      drain_count <= 2'd0;
    end else begin
      if (!idle_now)
        idle_count <= 2'd0;
      else if (idle_count != 2'd3)
        idle_count <= idle_count + 2'd1;
      if (!drain_now || state != ST_DRAIN)
        drain_count <= 2'd0;
      else if (drain_count != 2'd3)
        drain_count <= drain_count + 2'd1;
    end
  end

  assign idle = (idle_count == 2'd3);

  // ENABLE AND LINK RESET
  reg       init_seen;

  wire lr_request = ctrl_write & ctrl_wdata[1];
  wire clear_now = (state == ST_DRAIN) & (drain_count == 2'd3);
  wire lr_done = (state == ST_INIT) & init_seen & ~init_busy;

  reg  enable_next;

  always @* begin
    enable_next = port_enable;
    link_reset_next = link_reset;
    if (state == ST_RUN && ctrl_write) begin
      enable_next = ctrl_wdata[0] & ~ctrl_wdata[1];
      link_reset_next = ctrl_wdata[1];
    end
    if (lr_done)
      link_reset_next = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_RUN;
      port_enable <= 1'b0;
      link_reset <= 1'b0;
      init_seen <= 1'b0;
      counter_clear <= 1'b0;
      unit_rst_n <= 1'b0;
    end else begin
      port_enable <= enable_next;
      link_reset <= link_reset_next;
      counter_clear <= clear_now;
      unit_rst_n <= ~clear_now;
      case (state)
        ST_RUN: begin
          if (lr_request)
            state <= ST_DRAIN;
        end
        ST_DRAIN: begin
          if (clear_now)
            state <= ST_CLEAR;
        end
        ST_CLEAR: begin
          init_seen <= 1'b0;
          state <= ST_INIT;
        end
        default: begin
          if (init_busy)
            init_seen <= 1'b1;
          if (lr_done)
            state <= ST_RUN;
        end
      endcase
    end
  end

  assign rx_enable = port_enable & ~link_reset;
  assign initializing = core_init | init_busy;

  // CLOCK GATES
  // Open in reset too, because idle_count is cleared by rst_n. They stay
  // open for one cycle after the enable and the link reset have fallen, so
  // that the gated units take the port's new state (rx_ready falls when an
  // idle port is disabled).
  reg gate_held;

  always @(posedge clk) begin
    if (!rst_n)
      gate_held <= 1'b0;
    else
      gate_held <= port_enable | link_reset;
  end

  wire gate_enable = port_enable | link_reset | gate_held | ~idle;

  assign gates_closed = ~gate_enable;

  xbar_clock_gate u_rx_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (rx_gclk)
  );

  xbar_clock_gate u_tx_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (tx_gclk)
  );

  // R_RDY OUT
  // A link reset clears the counts and withdraws a request on offer in the
  // cycle in which link_reset rises.
  always @(posedge clk) begin
    if (!rst_n || link_reset_next) begin
      rdy_out_valid <= 1'b0;
      rdy_pointer <= 2'd0;
      rdy_owed <= {NUM_VC{1'b0}};
      for (vc_index = 0; vc_index < NUM_VC; vc_index = vc_index + 1)
        rdy_count[vc_index] <= 8'd0;
    end else begin
      if (rdy_take) begin
        rdy_out_valid <= 1'b1;
        rdy_out_vc <= rdy_pick;
        rdy_pointer <= ({30'd0, rdy_pick} == NUM_VC - 1) ? 2'd0 : rdy_pick + 2'd1;
      end else if (rdy_out_ready) begin
        rdy_out_valid <= 1'b0;
      end
      // a count saturates rather than wrap, which only a partner sending
      // beyond its credit can reach
      for (vc_index = 0; vc_index < NUM_VC; vc_index = vc_index + 1) begin
        rdy_count[vc_index] <= rdy_count_next[vc_index];
        rdy_owed[vc_index] <= (rdy_count_next[vc_index] != 8'd0);
      end
    end
  end

  // R_RDY IN
  // R_RDYs are taken whenever the core is initialized. One taken while
  // link_reset is set is dropped here, so the scheduler never counts it
  // against the next login, whichever cycle its crd_port_rst falls in.
  always @(posedge clk) begin
    if (!rst_n) begin
      rdy_in_ready <= 1'b0;
      frame_free <= 1'b0;
    end else begin
      rdy_in_ready <= ~core_init;
      frame_free <= rdy_in_valid & rdy_in_ready & ~link_reset;
    end
  end

  always @(posedge clk) begin
    if (rdy_in_valid && rdy_in_ready)
      frame_vc <= rdy_in_vc;
  end

endmodule
