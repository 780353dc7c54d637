// Two-state models of the kit's sequential cells for the scan flush, since Verilator takes no UDP tables.

module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= ~D;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= ~D;

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= ~D;

endmodule

module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule

module SDFHx2_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule

module SDFHx3_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule

module SDFHx4_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule

// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx2p67DC_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx3_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx4DC_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx5_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx5p33DC_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx6p67DC_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx8DC_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
