// Integrated clock gate; the test enable holds the clock on in scan
`default_nettype none

module clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA (en),
    .SE  (test_en),
    .CLK (clk)
  );

endmodule

`default_nettype wire
