// Next state of the receive CRC-32 for one stream word.
module xbar_crc32 (
  input  wire [31:0] crc_in,
  input  wire [63:0] data,
  input  wire [1:0]  mode,     // 0 hold, 1 data[31:0], 2 data[63:32], 3 whole word
  output wire [31:0] crc_out
);

  // Bytes enter in stream order (data[63:56] first) and each byte LSB first,
  // as zlib's crc32 does. The state is neither inverted on entry nor on exit.
  function [31:0] serial_crc;
    input [31:0] state;
    input [63:0] word;
    input integer first_byte;
    input integer last_byte;
    integer byte_index;
    integer bit_index;
    reg [31:0] value;
    reg feedback;
    begin
      value = state;
      for (byte_index = first_byte; byte_index <= last_byte; byte_index = byte_index + 1) begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
          feedback = value[0] ^ word[56 - 8*byte_index + bit_index];
          value = value >> 1;
          if (feedback)
            value = value ^ 32'hEDB88320;
        end
      end
      serial_crc = value;
    end
  endfunction

  // Dependency masks of the 32 output bits over {data, crc_in}, taken from
  // the serial form at elaboration so that each bit becomes one XOR tree.
  function [32*96-1:0] crc_masks;
    input integer first_byte;
    input integer last_byte;
    integer input_bit;
    integer out_bit;
    reg [95:0] unit;
    reg [31:0] result;
    begin
      crc_masks = {(32*96){1'b0}};
      for (input_bit = 0; input_bit < 96; input_bit = input_bit + 1) begin
        unit = 96'd1 << input_bit;
        result = serial_crc(unit[31:0], unit[95:32], first_byte, last_byte);
        for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1)
          crc_masks[96*out_bit + input_bit] = result[out_bit];
      end
    end
  endfunction

  localparam [32*96-1:0] MASKS_LOW  = crc_masks(4, 7);
  localparam [32*96-1:0] MASKS_HIGH = crc_masks(0, 3);
  localparam [32*96-1:0] MASKS_WORD = crc_masks(0, 7);

  wire [95:0] sources = {data, crc_in};
  wire [31:0] crc_low;
  wire [31:0] crc_high;
  wire [31:0] crc_word;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_bit
      assign crc_low[i]  = ^(sources & MASKS_LOW[96*i +: 96]);
      assign crc_high[i] = ^(sources & MASKS_HIGH[96*i +: 96]);
      assign crc_word[i] = ^(sources & MASKS_WORD[96*i +: 96]);
    end
  endgenerate

  assign crc_out = (mode == 2'd3) ? crc_word :
                   (mode == 2'd2) ? crc_high :
                   (mode == 2'd1) ? crc_low  : crc_in;

endmodule
