// Read crossbar between the staging banks and the four channel ports. A channel's request
// is decoded straight onto the bank's read enable and address, and we keep the request's
// slot and last flag in a three-stage pipeline that lines up with the bank's output
// register. The returning word is then registered once per slot (4:1 over its banks) and
// once per channel (6:1 over the slots), so a request given in cycle t is on ch_word in t+5.
`default_nettype none

module rd_xbar (
  input  wire          clk,
  input  wire          rst,
  input  wire          cg_test,
  input  wire [3:0]    req_valid,
  input  wire [19:0]   req_bank,
  input  wire [31:0]   req_addr,
  input  wire [3:0]    req_last,
  output reg  [23:0]   bank_rd_en,
  output reg  [191:0]  bank_rd_addr,
  input  wire [3071:0] bank_rd_data,
  input  wire [23:0]   bank_rd_valid,
  output wire [511:0]  ch_word,
  output wire [3:0]    ch_word_valid,
  output wire [3:0]    ch_word_last
);

  integer b;
  integer c;

  // request decode; a bank is read by one channel at most
  always @* begin
    bank_rd_en = 24'd0;
    bank_rd_addr = 192'd0;
    for (b = 0; b < 24; b = b + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        if (req_valid[c] && req_bank[c * 5 +: 5] == b[4:0]) begin
          bank_rd_en[b] = 1'b1;
          bank_rd_addr[b * 8 +: 8] = bank_rd_addr[b * 8 +: 8] | req_addr[c * 8 +: 8];
        end
      end
    end
  end

  // request pipeline, aligned with the bank output register
  reg [3:0]  pipe_valid [0:2];
  reg [3:0]  pipe_last [0:2];
  reg [11:0] pipe_slot [0:2];

  // slot of each request: bank / 4
  wire [11:0] req_slot = {req_bank[19:17], req_bank[14:12], req_bank[9:7], req_bank[4:2]};

  always @(posedge clk) begin
    if (rst) begin
      pipe_valid[0] <= 4'd0;
      pipe_valid[1] <= 4'd0;
      pipe_valid[2] <= 4'd0;
    end else begin
      pipe_valid[0] <= req_valid;
      pipe_valid[1] <= pipe_valid[0];
      pipe_valid[2] <= pipe_valid[1];
    end
  end

  always @(posedge clk) begin
    pipe_last[0] <= req_last;
    pipe_last[1] <= pipe_last[0];
    pipe_last[2] <= pipe_last[1];
    pipe_slot[0] <= req_slot;
    pipe_slot[1] <= pipe_slot[0];
    pipe_slot[2] <= pipe_slot[1];
  end

  genvar s;
  genvar ch;

  // slot registers
  wire [5:0]   slot_valid;
  wire [11:0]  slot_chan;
  wire [5:0]   slot_last;
  wire [767:0] slot_word;

  generate
    for (s = 0; s < 6; s = s + 1) begin : g_slot

      wire [3:0] bank_valid = bank_rd_valid[4 * s +: 4];
      reg  [3:0] chan_hit;
      reg  [1:0] chan_num;
      reg        last_hit;
      reg  [127:0] word_sel;
      integer    k;
      integer    m;

      always @* begin
        chan_hit = 4'd0;
        chan_num = 2'd0;
        last_hit = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
          chan_hit[k] = pipe_valid[2][k] & (pipe_slot[2][k * 3 +: 3] == s);
          if (chan_hit[k]) begin
            chan_num = chan_num | k[1:0];
            last_hit = last_hit | pipe_last[2][k];
          end
        end
      end

      always @* begin
        word_sel = 128'd0;
        for (m = 0; m < 4; m = m + 1) begin
          word_sel = word_sel | ({128{bank_valid[m]}} & bank_rd_data[(4 * s + m) * 128 +: 128]);
        end
      end

      reg         valid_q;
      reg [1:0]   chan_q;
      reg         last_q;
      reg [127:0] word_q;

      always @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          chan_q <= 2'd0;
          last_q <= 1'b0;
        end else begin
          valid_q <= |bank_valid;
          chan_q <= chan_num;
          last_q <= last_hit;
        end
      end

      wire slot_clk;

      clock_gate u_cg_slot (
        .clk    (clk),
        .en     ((|bank_valid) | rst),
        .test_en(cg_test),
        .gclk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        word_q <= word_sel;
      end

      assign slot_valid[s] = valid_q;
      assign slot_chan[s * 2 +: 2] = chan_q;
      assign slot_last[s] = last_q;
      assign slot_word[s * 128 +: 128] = word_q;

    end

    // channel registers
    for (ch = 0; ch < 4; ch = ch + 1) begin : g_chan

      wire [5:0]   pick;
      reg  [127:0] word_sel;
      integer      k;

      for (s = 0; s < 6; s = s + 1) begin : g_pick
        assign pick[s] = slot_valid[s] & (slot_chan[s * 2 +: 2] == ch);
      end

      always @* begin
        word_sel = 128'd0;
        for (k = 0; k < 6; k = k + 1) begin
          word_sel = word_sel | ({128{pick[k]}} & slot_word[k * 128 +: 128]);
        end
      end

      reg         valid_q;
      reg         last_q;
      reg [127:0] word_q;

      always @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          last_q <= 1'b0;
        end else begin
          valid_q <= |pick;
          last_q <= |(pick & slot_last);
        end
      end

      wire chan_clk;

      clock_gate u_cg_chan (
        .clk    (clk),
        .en     ((|pick) | rst),
        .test_en(cg_test),
        .gclk   (chan_clk)
      );

      always @(posedge chan_clk) begin
        word_q <= word_sel;
      end

      assign ch_word_valid[ch] = valid_q;
      assign ch_word_last[ch] = last_q;
      assign ch_word[ch * 128 +: 128] = word_q;

    end
  endgenerate

endmodule

`default_nettype wire
