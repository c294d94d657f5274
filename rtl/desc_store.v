// Unit descriptors: the first header of each unit, low and high words side by side, by tracker entry
`default_nettype none

module desc_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         cg_test,
  input  wire         bist_on,
  // writes from the two intakes, stream s in bits [s*W +: W]
  input  wire [1:0]   wr_valid,
  input  wire [13:0]  wr_entry,
  input  wire [255:0] wr_data,
  // reads from the sequencer
  input  wire         rd_req,
  input  wire [6:0]   rd_entry,
  output wire         rd_grant,
  output wire         rd_valid,
  output wire [127:0] rd_data,
  output wire         idle,
  // BIST, macro 0 low and 1 high
  input  wire [1:0]   bist_sel,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [6:0]   bist_addr,
  input  wire         bist_wbit,
  input  wire         bist_cmp,
  input  wire         bist_ebit,
  output wire [1:0]   bist_err
);

  // Writes wait one cycle in a register per intake, the host's going first. Each intake writes
  // at most once per plane-page, so a register is always free for the next one.
  reg [1:0]    pend;
  wire [13:0]  pend_entry;
  wire [255:0] pend_data;

  always @(posedge clk) begin
    if (rst) begin
      pend <= 2'b00;
    end else begin
      pend[0] <= wr_valid[0];
      pend[1] <= wr_valid[1] | (pend[1] & pend[0]);
    end
  end

  // pending write of each intake, clocked when it is written
  genvar s;

  generate
    for (s = 0; s < 2; s = s + 1) begin : u_pend
      reg [6:0]   entry;
      reg [127:0] data;
      wire        pend_clk;

      clock_gate u_cg (
        .clk    (clk),
        .en     (wr_valid[s] | rst | bist_on),
        .test_en(cg_test),
        .gclk   (pend_clk)
      );

      always @(posedge pend_clk) begin
        if (wr_valid[s]) begin
          entry <= wr_entry[7*s +: 7];
          data <= wr_data[128*s +: 128];
        end
      end

      assign pend_entry[7*s +: 7] = entry;
      assign pend_data[128*s +: 128] = data;
    end
  endgenerate

  // writes first, then reads
  wire         write = |pend;
  wire [6:0]   write_entry = pend[0] ? pend_entry[6:0] : pend_entry[13:7];
  wire [127:0] write_data = pend[0] ? pend_data[127:0] : pend_data[255:128];
  wire         read = rd_req & ~write;
  wire [6:0]   addr = write ? write_entry : rd_entry;

  wire [63:0] lo_data;
  wire [63:0] hi_data;
  wire        lo_valid;
  // Verilator lint_off UNUSEDSIGNAL
  wire        hi_valid;           // same timing as the low word's
  // Verilator lint_on UNUSEDSIGNAL

  desc_bank u_ram_lo (
    .clk      (clk),
    .rst      (rst),
    .cg_test  (cg_test),
    .en       (write | read),
    .we       (write),
    .addr     (addr),
    .wdata    (write_data[63:0]),
    .rd_data  (lo_data),
    .rd_valid (lo_valid),
    .bist_on  (bist_on),
    .bist_sel (bist_sel[0]),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_cmp (bist_cmp),
    .bist_ebit(bist_ebit),
    .bist_err (bist_err[0])
  );

  desc_bank u_ram_hi (
    .clk      (clk),
    .rst      (rst),
    .cg_test  (cg_test),
    .en       (write | read),
    .we       (write),
    .addr     (addr),
    .wdata    (write_data[127:64]),
    .rd_data  (hi_data),
    .rd_valid (hi_valid),
    .bist_on  (bist_on),
    .bist_sel (bist_sel[1]),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_cmp (bist_cmp),
    .bist_ebit(bist_ebit),
    .bist_err (bist_err[1])
  );

  assign rd_grant = read;
  assign rd_valid = lo_valid;
  assign rd_data = {hi_data, lo_data};
  assign idle = ~|pend;

endmodule

`default_nettype wire
