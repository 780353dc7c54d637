// One half of the 16x16 cell crossbar: eight local inputs and eight outputs.
module xbar_xbar_half #(
  parameter integer HALF = 0  // 0 south (ports 0-7), 1 north (ports 8-15)
) (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire [575:0] in_cell,     // local inputs, 72 bits each
  input  wire [15:0]  xsel_valid,  // every output's select
  input  wire [63:0]  xsel_in,
  output wire [575:0] trunk_out,   // premuxed words for the other half's outputs
  input  wire [575:0] trunk_in,    // premuxed words for the local outputs
  output wire [575:0] out_cell     // local outputs
);

  localparam integer LOCAL  = 8 * HALF;
  localparam integer REMOTE = 8 - 8 * HALF;
  localparam [0:0]   HALF_BIT = HALF == 1;

  integer output_index;
  integer input_index;

  // INPUT REGISTERS (cycle 6)
  reg [575:0] input_reg;
  reg [15:0]  sel_valid_reg;
  reg [63:0]  sel_in_reg;

  always @(posedge clk_core) begin
    input_reg  <= in_cell;
    sel_in_reg <= xsel_in;
  end

  always @(posedge clk_core) begin
    if (!rst_n)
      sel_valid_reg <= 16'b0;
    else
      sel_valid_reg <= xsel_valid;
  end

  // SELECT DECODE
  // An output's enables are all low unless its select is valid and names a
  // local input, so every mux below gives an all-zero word otherwise.
  reg [63:0] local_enable;   // [8o+k]: local output o takes local input k
  reg [63:0] remote_enable;  // [8o+k]: other half's output o takes local input k

  always @* begin
    for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
      for (input_index = 0; input_index < 8; input_index = input_index + 1) begin
        local_enable[8*output_index+input_index] = sel_valid_reg[LOCAL+output_index]
          && sel_in_reg[4*(LOCAL+output_index) +: 4] == {HALF_BIT, input_index[2:0]};
        remote_enable[8*output_index+input_index] = sel_valid_reg[REMOTE+output_index]
          && sel_in_reg[4*(REMOTE+output_index) +: 4] == {HALF_BIT, input_index[2:0]};
      end
    end
  end

  // 8:1 MUXES
  reg [575:0] local_word;
  reg [575:0] premux_word;

  always @* begin
    local_word  = 576'b0;
    premux_word = 576'b0;
    for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
      for (input_index = 0; input_index < 8; input_index = input_index + 1) begin
        local_word[72*output_index +: 72] = local_word[72*output_index +: 72]
          | ({72{local_enable[8*output_index+input_index]}} & input_reg[72*input_index +: 72]);
        premux_word[72*output_index +: 72] = premux_word[72*output_index +: 72]
          | ({72{remote_enable[8*output_index+input_index]}} & input_reg[72*input_index +: 72]);
      end
    end
  end

  // PREMUX AND DELAY REGISTERS (cycle 7)
  reg [575:0] trunk_reg;
  reg [575:0] delay_reg;
  reg [7:0]   out_valid_reg;   // local output select, delayed to match
  reg [7:0]   out_remote_reg;

  always @(posedge clk_core) begin
    trunk_reg <= premux_word;
    delay_reg <= local_word;
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid_reg  <= 8'b0;
      out_remote_reg <= 8'b0;
    end else begin
      for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
        out_valid_reg[output_index]  <= sel_valid_reg[LOCAL+output_index];
        out_remote_reg[output_index] <= sel_in_reg[4*(LOCAL+output_index)+3] != HALF_BIT;
      end
    end
  end

  assign trunk_out = trunk_reg;

  // OUTPUT REGISTERS (cycle 8)
  reg [575:0] out_reg;

  always @(posedge clk_core) begin
    for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
      if (!out_valid_reg[output_index])
        out_reg[72*output_index +: 72] <= 72'b0;
      else if (out_remote_reg[output_index])
        out_reg[72*output_index +: 72] <= trunk_in[72*output_index +: 72];
      else
        out_reg[72*output_index +: 72] <= delay_reg[72*output_index +: 72];
    end
  end

  assign out_cell = out_reg;

endmodule
