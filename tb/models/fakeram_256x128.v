// Simulation model of the 256x128 single-port macro, with an optional stuck-at-1 bit
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // +ram_stuck_addr=N +ram_stuck_bit=B make bit B of word N read as 1
  reg [31:0] stuck_addr;
  reg [31:0] stuck_bit;
  reg        stuck_on;

  initial begin
    stuck_on = 1'b0;
    stuck_addr = 32'd0;
    stuck_bit = 32'd0;
    if ($value$plusargs("ram_stuck_addr=%d", stuck_addr) && $value$plusargs("ram_stuck_bit=%d", stuck_bit))
      stuck_on = 1'b1;
  end

  wire [127:0] stuck_mask = (stuck_on && {24'd0, addr_in} == stuck_addr) ? (128'd1 << stuck_bit) : 128'd0;

  // read before write; the output holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | stuck_mask;
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
