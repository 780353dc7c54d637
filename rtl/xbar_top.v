// Jararaca-XBAR port group: four port slices, the scheduler and the crossbar.
module xbar_top (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,

  // MAC PORTS 0-11
  input  wire [11:0]  mac_rx_valid,
  output wire [11:0]  mac_rx_ready,
  input  wire [767:0] mac_rx_data,
  input  wire [11:0]  mac_rx_last,
  input  wire [11:0]  mac_rx_half,
  input  wire [11:0]  mac_rx_error,
  input  wire [23:0]  mac_rx_vc,
  output wire [11:0]  mac_tx_valid,
  input  wire [11:0]  mac_tx_ready,
  output wire [767:0] mac_tx_data,
  output wire [11:0]  mac_tx_last,
  output wire [11:0]  mac_tx_half,
  output wire [23:0]  mac_tx_vc,
  output wire [11:0]  mac_rdy_out_valid,
  input  wire [11:0]  mac_rdy_out_ready,
  output wire [23:0]  mac_rdy_out_vc,
  input  wire [11:0]  mac_rdy_in_valid,
  output wire [11:0]  mac_rdy_in_ready,
  input  wire [23:0]  mac_rdy_in_vc,

  // FABRIC LINKS 12-15
  input  wire [3:0]   fab_rx_valid,
  output wire [3:0]   fab_rx_ready,
  input  wire [255:0] fab_rx_data,
  input  wire [3:0]   fab_rx_last,
  input  wire [3:0]   fab_rx_half,
  input  wire [3:0]   fab_rx_error,
  input  wire [7:0]   fab_rx_vc,
  output wire [3:0]   fab_tx_valid,
  input  wire [3:0]   fab_tx_ready,
  output wire [255:0] fab_tx_data,
  output wire [3:0]   fab_tx_last,
  output wire [3:0]   fab_tx_half,
  output wire [7:0]   fab_tx_vc,
  output wire [3:0]   fab_rdy_out_valid,
  input  wire [3:0]   fab_rdy_out_ready,
  output wire [7:0]   fab_rdy_out_vc,
  input  wire [3:0]   fab_rdy_in_valid,
  output wire [3:0]   fab_rdy_in_ready,
  input  wire [7:0]   fab_rdy_in_vc,

  // REGISTER PORT
  input  wire         reg_req,
  output wire         reg_ack,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,
  output wire         reg_error,

  // SCAN
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [48:0]  scan_in,
  output wire [48:0]  scan_out
);

  `include "xbar_params.vh"

  // RESETS
  wire [3:0] rst_slice_n;
  wire       rst_sched_n;
  wire [1:0] rst_xbar_n;
  wire       rst_top_n;
  wire       reg_rst_n;
  wire       core_reset_reg_n;
  wire       reg_reset_core_n;

  xbar_reset_ctrl u_reset_ctrl (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .rst_slice_n      (rst_slice_n),
    .rst_sched_n      (rst_sched_n),
    .rst_xbar_n       (rst_xbar_n),
    .rst_top_n        (rst_top_n),
    .reg_rst_n        (reg_rst_n),
    .core_reset_reg_n (core_reset_reg_n),
    .reg_reset_core_n (reg_reset_core_n)
  );

  // SCHEDULER NETS
  wire [256*NUM_VC-1:0] req_wait;
  wire [256*NUM_VC-1:0] req_two;
  wire [256*NUM_VC-1:0] req_one;
  wire [15:0]           req_last;
  wire [15:0]           gnt_valid;
  wire [63:0]           gnt_out;
  wire [31:0]           gnt_vc;
  wire [15:0]           gnt_discard;
  wire [15:0]           gnt_empty;
  wire [15:0]           crd_cell_free;
  wire [31:0]           crd_cell_vc;
  wire [15:0]           crd_read_start;
  wire [31:0]           crd_start_vc;
  wire [15:0]           crd_frame_free;
  wire [31:0]           crd_frame_vc;
  wire [15:0]           crd_port_en;
  wire [15:0]           crd_port_rst;
  wire [15:0]           crd_port_idle;
  wire [15:0]           crd_out_en;
  wire [15:0]           xsel_valid;
  wire [63:0]           xsel_in;

  // CROSSBAR NETS
  wire [1151:0] xbar_in_cell;   // input 4k+p from slice k, port p
  wire [1151:0] xbar_out_cell;  // output j to slice j/4, port j%4
  wire [575:0]  south_trunk;
  wire [575:0]  north_trunk;

  // REGISTER BUS NETS
  wire [5:0]   rb_req;          // slices 0-3, scheduler, top registers
  wire         rb_write;
  wire [11:0]  rb_addr;
  wire [31:0]  rb_wdata;
  wire [5:0]   rb_ack;
  wire [191:0] rb_rdata;
  wire [5:0]   rb_error;
  wire         initialized;

  // PORT SLICES
  xbar_slice u_slice0 (
    .clk_core        (clk_core),
    .rst_n           (rst_slice_n[0]),
    .rx_valid        (mac_rx_valid[3:0]),
    .rx_ready        (mac_rx_ready[3:0]),
    .rx_data         (mac_rx_data[255:0]),
    .rx_last         (mac_rx_last[3:0]),
    .rx_half         (mac_rx_half[3:0]),
    .rx_error        (mac_rx_error[3:0]),
    .rx_vc           (mac_rx_vc[7:0]),
    .tx_valid        (mac_tx_valid[3:0]),
    .tx_ready        (mac_tx_ready[3:0]),
    .tx_data         (mac_tx_data[255:0]),
    .tx_last         (mac_tx_last[3:0]),
    .tx_half         (mac_tx_half[3:0]),
    .tx_vc           (mac_tx_vc[7:0]),
    .rdy_out_valid   (mac_rdy_out_valid[3:0]),
    .rdy_out_vc      (mac_rdy_out_vc[7:0]),
    .rdy_out_ready   (mac_rdy_out_ready[3:0]),
    .rdy_in_valid    (mac_rdy_in_valid[3:0]),
    .rdy_in_vc       (mac_rdy_in_vc[7:0]),
    .rdy_in_ready    (mac_rdy_in_ready[3:0]),
    .xo_cell         (xbar_in_cell[287:0]),
    .xi_cell         (xbar_out_cell[287:0]),
    .sch_req_wait    (req_wait[64*NUM_VC-1:0]),
    .sch_req_two     (req_two[64*NUM_VC-1:0]),
    .sch_req_one     (req_one[64*NUM_VC-1:0]),
    .sch_req_last    (req_last[3:0]),
    .sch_gnt_valid   (gnt_valid[3:0]),
    .sch_gnt_out     (gnt_out[15:0]),
    .sch_gnt_vc      (gnt_vc[7:0]),
    .sch_gnt_discard (gnt_discard[3:0]),
    .sch_gnt_empty   (gnt_empty[3:0]),
    .sch_cell_free   (crd_cell_free[3:0]),
    .sch_cell_vc     (crd_cell_vc[7:0]),
    .sch_read_start  (crd_read_start[3:0]),
    .sch_start_vc    (crd_start_vc[7:0]),
    .sch_frame_free  (crd_frame_free[3:0]),
    .sch_frame_vc    (crd_frame_vc[7:0]),
    .sch_port_en     (crd_port_en[3:0]),
    .sch_port_rst    (crd_port_rst[3:0]),
    .sch_port_idle   (crd_port_idle[3:0]),
    .sch_out_en      (crd_out_en),
    .rb_req          (rb_req[0]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[0]),
    .rb_rdata        (rb_rdata[31:0]),
    .rb_error        (rb_error[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:0]),
    .scan_out        (scan_out[9:0])
  );

  xbar_slice u_slice1 (
    .clk_core        (clk_core),
    .rst_n           (rst_slice_n[1]),
    .rx_valid        (mac_rx_valid[7:4]),
    .rx_ready        (mac_rx_ready[7:4]),
    .rx_data         (mac_rx_data[511:256]),
    .rx_last         (mac_rx_last[7:4]),
    .rx_half         (mac_rx_half[7:4]),
    .rx_error        (mac_rx_error[7:4]),
    .rx_vc           (mac_rx_vc[15:8]),
    .tx_valid        (mac_tx_valid[7:4]),
    .tx_ready        (mac_tx_ready[7:4]),
    .tx_data         (mac_tx_data[511:256]),
    .tx_last         (mac_tx_last[7:4]),
    .tx_half         (mac_tx_half[7:4]),
    .tx_vc           (mac_tx_vc[15:8]),
    .rdy_out_valid   (mac_rdy_out_valid[7:4]),
    .rdy_out_vc      (mac_rdy_out_vc[15:8]),
    .rdy_out_ready   (mac_rdy_out_ready[7:4]),
    .rdy_in_valid    (mac_rdy_in_valid[7:4]),
    .rdy_in_vc       (mac_rdy_in_vc[15:8]),
    .rdy_in_ready    (mac_rdy_in_ready[7:4]),
    .xo_cell         (xbar_in_cell[575:288]),
    .xi_cell         (xbar_out_cell[575:288]),
    .sch_req_wait    (req_wait[128*NUM_VC-1:64*NUM_VC]),
    .sch_req_two     (req_two[128*NUM_VC-1:64*NUM_VC]),
    .sch_req_one     (req_one[128*NUM_VC-1:64*NUM_VC]),
    .sch_req_last    (req_last[7:4]),
    .sch_gnt_valid   (gnt_valid[7:4]),
    .sch_gnt_out     (gnt_out[31:16]),
    .sch_gnt_vc      (gnt_vc[15:8]),
    .sch_gnt_discard (gnt_discard[7:4]),
    .sch_gnt_empty   (gnt_empty[7:4]),
    .sch_cell_free   (crd_cell_free[7:4]),
    .sch_cell_vc     (crd_cell_vc[15:8]),
    .sch_read_start  (crd_read_start[7:4]),
    .sch_start_vc    (crd_start_vc[15:8]),
    .sch_frame_free  (crd_frame_free[7:4]),
    .sch_frame_vc    (crd_frame_vc[15:8]),
    .sch_port_en     (crd_port_en[7:4]),
    .sch_port_rst    (crd_port_rst[7:4]),
    .sch_port_idle   (crd_port_idle[7:4]),
    .sch_out_en      (crd_out_en),
    .rb_req          (rb_req[1]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[1]),
    .rb_rdata        (rb_rdata[63:32]),
    .rb_error        (rb_error[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:10]),
    .scan_out        (scan_out[19:10])
  );

  xbar_slice u_slice2 (
    .clk_core        (clk_core),
    .rst_n           (rst_slice_n[2]),
    .rx_valid        (mac_rx_valid[11:8]),
    .rx_ready        (mac_rx_ready[11:8]),
    .rx_data         (mac_rx_data[767:512]),
    .rx_last         (mac_rx_last[11:8]),
    .rx_half         (mac_rx_half[11:8]),
    .rx_error        (mac_rx_error[11:8]),
    .rx_vc           (mac_rx_vc[23:16]),
    .tx_valid        (mac_tx_valid[11:8]),
    .tx_ready        (mac_tx_ready[11:8]),
    .tx_data         (mac_tx_data[767:512]),
    .tx_last         (mac_tx_last[11:8]),
    .tx_half         (mac_tx_half[11:8]),
    .tx_vc           (mac_tx_vc[23:16]),
    .rdy_out_valid   (mac_rdy_out_valid[11:8]),
    .rdy_out_vc      (mac_rdy_out_vc[23:16]),
    .rdy_out_ready   (mac_rdy_out_ready[11:8]),
    .rdy_in_valid    (mac_rdy_in_valid[11:8]),
    .rdy_in_vc       (mac_rdy_in_vc[23:16]),
    .rdy_in_ready    (mac_rdy_in_ready[11:8]),
    .xo_cell         (xbar_in_cell[863:576]),
    .xi_cell         (xbar_out_cell[863:576]),
    .sch_req_wait    (req_wait[192*NUM_VC-1:128*NUM_VC]),
    .sch_req_two     (req_two[192*NUM_VC-1:128*NUM_VC]),
    .sch_req_one     (req_one[192*NUM_VC-1:128*NUM_VC]),
    .sch_req_last    (req_last[11:8]),
    .sch_gnt_valid   (gnt_valid[11:8]),
    .sch_gnt_out     (gnt_out[47:32]),
    .sch_gnt_vc      (gnt_vc[23:16]),
    .sch_gnt_discard (gnt_discard[11:8]),
    .sch_gnt_empty   (gnt_empty[11:8]),
    .sch_cell_free   (crd_cell_free[11:8]),
    .sch_cell_vc     (crd_cell_vc[23:16]),
    .sch_read_start  (crd_read_start[11:8]),
    .sch_start_vc    (crd_start_vc[23:16]),
    .sch_frame_free  (crd_frame_free[11:8]),
    .sch_frame_vc    (crd_frame_vc[23:16]),
    .sch_port_en     (crd_port_en[11:8]),
    .sch_port_rst    (crd_port_rst[11:8]),
    .sch_port_idle   (crd_port_idle[11:8]),
    .sch_out_en      (crd_out_en),
    .rb_req          (rb_req[2]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[2]),
    .rb_rdata        (rb_rdata[95:64]),
    .rb_error        (rb_error[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[29:20]),
    .scan_out        (scan_out[29:20])
  );

  // slice 3 port p is fabric link p
  xbar_slice u_slice3 (
    .clk_core        (clk_core),
    .rst_n           (rst_slice_n[3]),
    .rx_valid        (fab_rx_valid),
    .rx_ready        (fab_rx_ready),
    .rx_data         (fab_rx_data),
    .rx_last         (fab_rx_last),
    .rx_half         (fab_rx_half),
    .rx_error        (fab_rx_error),
    .rx_vc           (fab_rx_vc),
    .tx_valid        (fab_tx_valid),
    .tx_ready        (fab_tx_ready),
    .tx_data         (fab_tx_data),
    .tx_last         (fab_tx_last),
    .tx_half         (fab_tx_half),
    .tx_vc           (fab_tx_vc),
    .rdy_out_valid   (fab_rdy_out_valid),
    .rdy_out_vc      (fab_rdy_out_vc),
    .rdy_out_ready   (fab_rdy_out_ready),
    .rdy_in_valid    (fab_rdy_in_valid),
    .rdy_in_vc       (fab_rdy_in_vc),
    .rdy_in_ready    (fab_rdy_in_ready),
    .xo_cell         (xbar_in_cell[1151:864]),
    .xi_cell         (xbar_out_cell[1151:864]),
    .sch_req_wait    (req_wait[256*NUM_VC-1:192*NUM_VC]),
    .sch_req_two     (req_two[256*NUM_VC-1:192*NUM_VC]),
    .sch_req_one     (req_one[256*NUM_VC-1:192*NUM_VC]),
    .sch_req_last    (req_last[15:12]),
    .sch_gnt_valid   (gnt_valid[15:12]),
    .sch_gnt_out     (gnt_out[63:48]),
    .sch_gnt_vc      (gnt_vc[31:24]),
    .sch_gnt_discard (gnt_discard[15:12]),
    .sch_gnt_empty   (gnt_empty[15:12]),
    .sch_cell_free   (crd_cell_free[15:12]),
    .sch_cell_vc     (crd_cell_vc[31:24]),
    .sch_read_start  (crd_read_start[15:12]),
    .sch_start_vc    (crd_start_vc[31:24]),
    .sch_frame_free  (crd_frame_free[15:12]),
    .sch_frame_vc    (crd_frame_vc[31:24]),
    .sch_port_en     (crd_port_en[15:12]),
    .sch_port_rst    (crd_port_rst[15:12]),
    .sch_port_idle   (crd_port_idle[15:12]),
    .sch_out_en      (crd_out_en),
    .rb_req          (rb_req[3]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[3]),
    .rb_rdata        (rb_rdata[127:96]),
    .rb_error        (rb_error[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:30]),
    .scan_out        (scan_out[39:30])
  );

  // SCHEDULER
  xbar_sched u_sched (
    .clk_core       (clk_core),
    .rst_n          (rst_sched_n),
    .req_wait       (req_wait),
    .req_two        (req_two),
    .req_one        (req_one),
    .req_last       (req_last),
    .gnt_valid      (gnt_valid),
    .gnt_out        (gnt_out),
    .gnt_vc         (gnt_vc),
    .gnt_discard    (gnt_discard),
    .gnt_empty      (gnt_empty),
    .crd_cell_free  (crd_cell_free),
    .crd_cell_vc    (crd_cell_vc),
    .crd_read_start (crd_read_start),
    .crd_start_vc   (crd_start_vc),
    .crd_frame_free (crd_frame_free),
    .crd_frame_vc   (crd_frame_vc),
    .crd_port_en    (crd_port_en),
    .crd_port_rst   (crd_port_rst),
    .crd_port_idle  (crd_port_idle),
    .crd_out_en     (crd_out_en),
    .xsel_valid     (xsel_valid),
    .xsel_in        (xsel_in),
    .rb_req         (rb_req[4]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[4]),
    .rb_rdata       (rb_rdata[159:128]),
    .rb_error       (rb_error[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[43:40]),
    .scan_out       (scan_out[43:40])
  );

  // CROSSBAR
  xbar_xbar_half #(
    .HALF (0)
  ) u_xbar_south (
    .clk_core   (clk_core),
    .rst_n      (rst_xbar_n[0]),
    .in_cell    (xbar_in_cell[575:0]),
    .xsel_valid (xsel_valid),
    .xsel_in    (xsel_in),
    .trunk_out  (south_trunk),
    .trunk_in   (north_trunk),
    .out_cell   (xbar_out_cell[575:0])
  );

  xbar_xbar_half #(
    .HALF (1)
  ) u_xbar_north (
    .clk_core   (clk_core),
    .rst_n      (rst_xbar_n[1]),
    .in_cell    (xbar_in_cell[1151:576]),
    .xsel_valid (xsel_valid),
    .xsel_in    (xsel_in),
    .trunk_out  (north_trunk),
    .trunk_in   (south_trunk),
    .out_cell   (xbar_out_cell[1151:576])
  );

  // REGISTER PORT
  xbar_reg_bridge u_reg_bridge (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .core_reset_reg_n (core_reset_reg_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .clk_core         (clk_core),
    .rst_n            (rst_top_n),
    .reg_reset_core_n (reg_reset_core_n),
    .initialized      (initialized),
    .rb_req           (rb_req),
    .rb_write         (rb_write),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack),
    .rb_rdata         (rb_rdata),
    .rb_error         (rb_error)
  );

  xbar_top_regs u_top_regs (
    .clk_core    (clk_core),
    .rst_n       (rst_top_n),
    .rb_req      (rb_req[5]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[5]),
    .rb_rdata    (rb_rdata[191:160]),
    .rb_error    (rb_error[5]),
    .initialized (initialized)
  );

  // Chains of the top's own flops (four clk_core, one clk_reg) are stitched
  // after placement.
  assign scan_out[48:44] = 5'b0;

endmodule
