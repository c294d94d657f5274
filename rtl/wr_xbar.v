// Write crossbar: one register per slot takes its word from either intake stream
`default_nettype none

module wr_xbar (
  input  wire          clk,
  input  wire          rst,
  input  wire          cg_test,
  input  wire [1:0]    in_valid,
  input  wire [5:0]    in_slot,
  input  wire [3:0]    in_sector,
  input  wire [15:0]   in_addr,
  input  wire [255:0]  in_data,
  output wire [23:0]   bank_wr_en,
  output wire [191:0]  bank_wr_addr,
  output wire [3071:0] bank_wr_data
);

  genvar s;
  genvar j;

  generate
    for (s = 0; s < 6; s = s + 1) begin : g_slot

      // stream select; the two streams never write one slot
      wire hit0 = in_valid[0] & (in_slot[2:0] == s);
      wire hit1 = in_valid[1] & (in_slot[5:3] == s);

      reg         valid_q;
      reg [1:0]   sector_q;
      reg [7:0]   addr_q;
      reg [127:0] data_q;

      always @(posedge clk) begin
        if (rst)
          valid_q <= 1'b0;
        else
          valid_q <= hit0 | hit1;
      end

      wire slot_clk;

      clock_gate u_cg_slot (
        .clk    (clk),
        .en     (hit0 | hit1 | rst),
        .test_en(cg_test),
        .gclk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        sector_q <= hit0 ? in_sector[1:0] : in_sector[3:2];
        addr_q <= hit0 ? in_addr[7:0] : in_addr[15:8];
        data_q <= hit0 ? in_data[127:0] : in_data[255:128];
      end

      // fan out to the slot's four banks
      for (j = 0; j < 4; j = j + 1) begin : g_bank
        assign bank_wr_en[4 * s + j] = valid_q & (sector_q == j);
        assign bank_wr_addr[(4 * s + j) * 8 +: 8] = addr_q;
        assign bank_wr_data[(4 * s + j) * 128 +: 128] = data_q;
      end

    end
  endgenerate

endmodule

`default_nettype wire
