// Reset synchronizer: assertion and release both pass two plain flops on clk
`default_nettype none

module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_out
);

  // These two flops stay off the scan chains; the flow finds them by name.
  reg rst_sync_q1;
  reg rst_sync_q2;

  always @(posedge clk) begin
    rst_sync_q1 <= rst_n_in;
    rst_sync_q2 <= rst_sync_q1;
  end

  assign rst_out = test_mode ? 1'b0 : ~rst_sync_q2;

endmodule

`default_nettype wire
