// CRC-32/MPEG-2 step over one 32-bit beat, most significant bit first
`default_nettype none

module crc32_32 (
  input  wire [31:0] crc_in,
  input  wire [31:0] data,
  output wire [31:0] crc_out
);

  localparam [31:0] POLY = 32'h04C11DB7;

  // With a beat as wide as the CRC, the step is one matrix applied to crc_in ^ data. Row i
  // of that matrix, found by running the shift register on each unit vector, says which
  // bits reach output bit i. We keep the crc_in and data halves as separate balanced
  // trees, so the late data only sees the depth of its own tree plus one gate.
  function [31:0] row_mask;
    input [4:0] out_bit;
    integer j;
    integer n;
    reg [31:0] state;
    begin
      row_mask = 32'd0;
      for (j = 0; j < 32; j = j + 1) begin
        state = 32'd1 << j;
        for (n = 0; n < 32; n = n + 1)
          state = {state[30:0], 1'b0} ^ (state[31] ? POLY : 32'd0);
        row_mask[j] = state[out_bit];
      end
    end
  endfunction

  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_bit
      localparam [31:0] MASK = row_mask(i);
      assign crc_out[i] = (^(crc_in & MASK)) ^ (^(data & MASK));
    end
  endgenerate

endmodule

`default_nettype wire
