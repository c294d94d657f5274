// Staging bank: pin registers around one 256x128 macro, with the BIST mux and compare
`default_nettype none

module sbuf_bank (
  input  wire         clk,
  input  wire         rst,
  input  wire         cg_test,
  input  wire         wr_en,
  input  wire [7:0]   wr_addr,
  input  wire [127:0] wr_data,
  input  wire         rd_en,
  input  wire [7:0]   rd_addr,
  output wire [127:0] rd_data,
  output wire         rd_valid,
  input  wire         bist_on,
  input  wire         bist_sel,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [7:0]   bist_addr,
  input  wire         bist_wbit,
  input  wire         bist_cmp,
  input  wire         bist_ebit,
  output wire         bist_err
);

  // Bank control clock. The control registers hold while the bank is idle, so their
  // clock runs only around an access, a read in flight and BIST. In an idle bank every one
  // of them but the expected-bit stages would load the value it holds, and those stages
  // matter only under a compare, which keeps the clock running.
  reg  bist_mode;
  reg  ram_ce;
  reg  rd_stage1;
  reg  rd_stage2;
  reg  rd_stage3;
  reg  cmp_stage1;
  reg  cmp_stage2;
  reg  cmp_stage3;
  reg  err_q;
  wire ctrl_clk;

  clock_gate u_cg_ctrl (
    .clk    (clk),
    .en     (wr_en | rd_en | ram_ce | rd_stage1 | rd_stage2 | rd_stage3 | cmp_stage1 | cmp_stage2 |
             cmp_stage3 | err_q | bist_on | bist_mode | rst),
    .test_en(cg_test),
    .gclk   (ctrl_clk)
  );

  // BIST select, registered here so that its fan-out stays local
  always @(posedge ctrl_clk) begin
    if (rst)
      bist_mode <= 1'b0;
    else
      bist_mode <= bist_on;
  end

  // input mux
  wire         func_ce = wr_en | rd_en;
  wire [7:0]   func_addr = wr_en ? wr_addr : rd_addr;
  wire         ce_next = bist_mode ? (bist_ce & bist_sel) : func_ce;
  wire         we_next = bist_mode ? bist_we : wr_en;
  wire [7:0]   addr_next = bist_mode ? bist_addr : func_addr;
  wire [127:0] wdata_next = bist_mode ? {128{bist_wbit}} : wr_data;

  // input register, wired straight to the macro pins
  reg         ram_we;
  reg [7:0]   ram_addr;
  reg [127:0] ram_wdata;

  always @(posedge ctrl_clk) begin
    if (rst)
      ram_ce <= 1'b0;
    else
      ram_ce <= ce_next;
  end

  always @(posedge ctrl_clk) begin
    if (ce_next) begin
      ram_we <= we_next;
      ram_addr <= addr_next;
    end
  end

  wire wdata_clk;

  clock_gate u_cg_wdata (
    .clk    (clk),
    .en     (wr_en | rst | bist_on),
    .test_en(cg_test),
    .gclk   (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    ram_wdata <= wdata_next;
  end

  // The macro is clocked only in the cycles in which it is accessed (functional or BIST).
  // Its output holds while it is not, as it does with ce low.
  wire ram_clk;

  clock_gate u_cg_ram (
    .clk    (clk),
    .en     (ram_ce | rst),
    .test_en(cg_test),
    .gclk   (ram_clk)
  );

  // macro
  wire [127:0] ram_rdata;

  sram_sp_256x128 u_ram (
    .clk  (ram_clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // read and compare pipeline
  reg ebit_stage1;
  reg ebit_stage2;
  reg ebit_stage3;

  always @(posedge ctrl_clk) begin
    if (rst) begin
      rd_stage1 <= 1'b0;
      rd_stage2 <= 1'b0;
      rd_stage3 <= 1'b0;
      cmp_stage1 <= 1'b0;
      cmp_stage2 <= 1'b0;
      cmp_stage3 <= 1'b0;
    end else begin
      rd_stage1 <= rd_en & ~wr_en & ~bist_mode;
      rd_stage2 <= rd_stage1;
      rd_stage3 <= rd_stage2;
      cmp_stage1 <= bist_mode & bist_sel & bist_ce & ~bist_we & bist_cmp;
      cmp_stage2 <= cmp_stage1;
      cmp_stage3 <= cmp_stage2;
    end
  end

  always @(posedge ctrl_clk) begin
    ebit_stage1 <= bist_ebit;
    ebit_stage2 <= ebit_stage1;
    ebit_stage3 <= ebit_stage2;
  end

  // output register
  wire         rdata_clk;
  reg  [127:0] out_data;

  clock_gate u_cg_rdata (
    .clk    (clk),
    .en     (rd_stage2 | cmp_stage2 | rst | bist_on),
    .test_en(cg_test),
    .gclk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    out_data <= ram_rdata;
  end

  assign rd_data = out_data;
  assign rd_valid = rd_stage3;

  // compare against the expected all-zero or all-one word
  wire mismatch = |(out_data ^ {128{ebit_stage3}});

  always @(posedge ctrl_clk) begin
    if (rst)
      err_q <= 1'b0;
    else
      err_q <= cmp_stage3 & mismatch;
  end

  assign bist_err = err_q;

endmodule

`default_nettype wire
