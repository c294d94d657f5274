// Scan shift through every chain of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  // LENGTH[i] is the flop count of chain i, from the flow's chain report.
  `include "scan_lengths.svh"

  localparam int CHAINS = 48;
  localparam int EXTRA = 64;
  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[i]) longest = LENGTH[i] > longest ? LENGTH[i] : longest;
    return longest;
  endfunction

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic hw_valid = 1'b0;
  logic hw_last = 1'b0;
  logic [127:0] hw_data = '0;
  wire hw_ready;
  logic rb_valid = 1'b0;
  logic rb_last = 1'b0;
  logic [127:0] rb_data = '0;
  wire rb_ready;
  wire st_valid;
  logic st_ready = 1'b0;
  wire [63:0] st_data;

  wire ch0_valid, ch1_valid, ch2_valid, ch3_valid;
  logic ch0_ready = 1'b0, ch1_ready = 1'b0, ch2_ready = 1'b0, ch3_ready = 1'b0;
  wire ch0_last, ch1_last, ch2_last, ch3_last;
  wire [31:0] ch0_data, ch1_data, ch2_data, ch3_data;
  wire [31:0] ch0_crc, ch1_crc, ch2_crc, ch3_crc;
  wire [3:0] ch0_die, ch1_die, ch2_die, ch3_die;
  wire [1:0] ch0_plane, ch1_plane, ch2_plane, ch3_plane;
  wire [1:0] ch0_page, ch1_page, ch2_page, ch3_page;
  wire ch0_mode, ch1_mode, ch2_mode, ch3_mode;
  wire [6:0] ch0_unit, ch1_unit, ch2_unit, ch3_unit;
  wire [15:0] ch0_wl, ch1_wl, ch2_wl, ch3_wl;

  logic tap_sel = 1'b0;
  logic tap_capture_dr = 1'b0;
  logic tap_shift_dr = 1'b0;
  logic tap_update_dr = 1'b0;
  logic tap_tdi = 1'b0;
  wire tap_tdo;

  // Shift mode: both clock ports carry the 100 MHz shift clock.
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  pag dut (.*);

  always #5 clk = ~clk;
  always #5 tck = ~tck;

  // Each chain gets its own random bits, so that a chain joined to another
  // chain's ports shows the wrong pattern.
  logic pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  initial begin
    void'($urandom(7));
    foreach (pattern[i, t]) pattern[i][t] = $urandom % 2;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][t];
      @(posedge clk);
      #1;
      for (int i = 0; i < CHAINS; i++) seen[i][t] = scan_out[i];
    end
    check();
    $finish;
  end

  // After shift t, the last flop of a chain of length L holds the bit that
  // went in at shift t - L + 1, inverted or not for the whole chain.
  task automatic check();
    int broken = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int length = LENGTH[i];
      logic inverted = seen[i][length - 1] ^ pattern[i][0];
      int wrong = 0;
      int first = -1;
      for (int t = length - 1; t < CYCLES; t++) begin
        if ($isunknown(seen[i][t]) || (seen[i][t] ^ inverted) !== pattern[i][t - length + 1]) begin
          wrong++;
          if (first < 0) first = t;
        end
      end
      if (wrong > 0) begin
        $display("SCAN chain %0d: %0d of %0d bits wrong for length %0d, first after shift %0d", i, wrong,
                 CYCLES - length + 1, length, first);
        broken++;
      end else begin
        $display("SCAN chain %0d: length %0d%s", i, length, inverted ? ", inverted" : "");
      end
    end
    if (broken > 0) $error("SCAN FAIL: %0d of %0d chains broken or out of order", broken, CHAINS);
    else $display("SCAN PASS: %0d chains shifted %0d bits each", CHAINS, CYCLES);
  endtask
endmodule
