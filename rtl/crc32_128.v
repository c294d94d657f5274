// CRC-32/MPEG-2 step over one 128-bit beat, most significant bit first
`default_nettype none

module crc32_128 (
  input  wire         restart,      // take crc_in as all ones
  input  wire [31:0]  crc_in,
  input  wire [127:0] data,
  output wire [31:0]  crc_out
);

  localparam [31:0] POLY = 32'h04C11DB7;

  // the step bit by bit, for elaboration only
  function automatic [31:0] step;
    input [31:0]  crc;
    input [127:0] word;
    integer i;
    reg feedback;
    begin
      step = crc;
      for (i = 127; i >= 0; i = i - 1) begin
        feedback = step[31] ^ word[i];
        step = {step[30:0], 1'b0} ^ (feedback ? POLY : 32'd0);
      end
    end
  endfunction

  // response to each input bit alone: data bits 0 to 127, then crc_in bits 0 to 31
  function automatic [5119:0] responses;
    input integer first;
    integer k;
    begin
      responses = 5120'd0;
      for (k = first; k < 160; k = k + 1) begin
        if (k < 128)
          responses[32*k +: 32] = step(32'd0, 128'd1 << k);
        else
          responses[32*k +: 32] = step(32'd1 << (k - 128), 128'd0);
      end
    end
  endfunction

  // The step is linear, so each output bit is the parity of a fixed set of input bits. We build
  // each as balanced XOR trees (the bit-serial loop would come out as a chain), and a restart
  // only swaps the state's share for a constant, after its own shorter tree.
  localparam [5119:0] RESPONSE = responses(0);
  localparam [31:0]   RESTART = step(32'hFFFFFFFF, 128'd0);

  genvar j;
  genvar k;

  generate
    for (j = 0; j < 32; j = j + 1) begin : g_bit
      wire [127:0] data_taps;
      wire [31:0]  state_taps;
      for (k = 0; k < 128; k = k + 1) begin : g_data
        assign data_taps[k] = RESPONSE[32*k + j] & data[k];
      end
      for (k = 0; k < 32; k = k + 1) begin : g_state
        assign state_taps[k] = RESPONSE[32*(128+k) + j] & crc_in[k];
      end
      assign crc_out[j] = ^data_taps ^ (restart ? RESTART[j] : ^state_taps);
    end
  endgenerate

endmodule

`default_nettype wire
