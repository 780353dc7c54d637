// Reset synchronizers, cross-domain reset views and the clk_core reset tree.
module xbar_reset_ctrl (
  input  wire       clk_core,
  input  wire       clk_reg,
  input  wire       rst_core_n,
  input  wire       rst_reg_n,
  output wire [3:0] rst_slice_n,
  output wire       rst_sched_n,
  output wire [1:0] rst_xbar_n,
  output wire       rst_top_n,
  output wire       reg_rst_n,        // clk_reg side of the bridge
  output wire       core_reset_reg_n, // core side reset, seen in clk_reg
  output wire       reg_reset_core_n  // register side reset, seen in clk_core
);

  // SYNCHRONIZERS
  wire core_sync_n;

  xbar_reset_sync u_core_sync (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst_n  (core_sync_n)
  );

  xbar_reset_sync u_reg_sync (
    .clk    (clk_reg),
    .arst_n (rst_reg_n),
    .rst_n  (reg_rst_n)
  );

  // CLK_CORE RESET TREE
  // Three register levels, equal depth to every leaf, so every partition
  // and the top's own logic leave reset in the same cycle. Plain flops, so
  // the assertion also takes three clk_core edges.
  reg       tree_root;
  reg [2:0] tree_branch;  // west slices, east slices, column
  reg [7:0] tree_leaf;

  always @(posedge clk_core) begin
    tree_root   <= core_sync_n;
    tree_branch <= {3{tree_root}};
    tree_leaf   <= {{4{tree_branch[2]}}, tree_branch[1], tree_branch[0], tree_branch[1], tree_branch[0]};
  end

  assign rst_slice_n = tree_leaf[3:0];
  assign rst_sched_n = tree_leaf[4];
  assign rst_xbar_n  = tree_leaf[6:5];
  assign rst_top_n   = tree_leaf[7];

  // RESET CROSSINGS
  // The core side is watched at the tree leaf of the bridge, so the register
  // side sees exactly the reset of the logic it waits on.
  xbar_sync2 u_core_to_reg (
    .clk (clk_reg),
    .d   (rst_top_n),
    .q   (core_reset_reg_n)
  );

  xbar_sync2 u_reg_to_core (
    .clk (clk_core),
    .d   (reg_rst_n),
    .q   (reg_reset_core_n)
  );

endmodule
