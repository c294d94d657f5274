// Wrapper of one 256x128 single-port staging macro
`default_nettype none

module sram_sp_256x128 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  fakeram_256x128 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (ce)
  );

endmodule

`default_nettype wire
