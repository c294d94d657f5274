// Scan shift through every chain of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 48;
  localparam int EXTRA = 64;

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

  // Written from the chain report: LENGTH and LAST of each chain, and
  // last_qn, the output pin of the flop that the report puts last.
  `include "scan_chains.svh"

  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[i]) longest = LENGTH[i] > longest ? LENGTH[i] : longest;
    return longest;
  endfunction

  always #5 clk = ~clk;
  always #5 tck = ~tck;

  // Each chain gets its own random bits, so that a chain joined to another
  // chain's ports shows the wrong pattern.
  logic pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic seen_last [CHAINS][CYCLES];

  initial begin
    void'($urandom(7));
    foreach (pattern[i, t]) pattern[i][t] = $urandom % 2;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][t];
      @(posedge clk);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
        seen_last[i][t] = last_qn[i];
      end
    end
    check();
    $finish;
  end

  // Does chain i's output carry chain j's input after length shifts,
  // inverted when invert is set?
  function automatic bit carries(int i, int j, int length, bit invert);
    for (int t = length - 1; t < CYCLES; t++)
      if (seen[i][t] !== (pattern[j][t - length + 1] ^ invert)) return 1'b0;
    return 1'b1;
  endfunction

  // What a wrong output looks like instead: another length, polarity or chain
  function automatic string likeness(int i);
    for (int offset = 0; offset < CHAINS; offset++) begin
      int j = (i + offset) % CHAINS;
      for (int length = 1; length <= CYCLES - EXTRA / 2; length++)
        for (int invert = 0; invert < 2; invert++)
          if (carries(i, j, length, invert[0]))
            return $sformatf(", it carries the input of chain %0d after %0d shifts%s", j, length,
                             invert[0] == length[0] ? "" : " with one inversion too many");
    end
    return "";
  endfunction

  // Every flop inverts, so after shift t the output of a chain of length L
  // is the bit that went in at shift t - L + 1, inverted when L is odd. It
  // must also be the output of the flop that the report puts last.
  task automatic check();
    int wrong_chains = 0;
    string list = "";
    for (int i = 0; i < CHAINS; i++) begin
      int length = LENGTH[i];
      bit invert = length[0];
      int wrong = 0;
      int unknown = 0;
      int strays = 0;
      for (int t = length - 1; t < CYCLES; t++) begin
        if ($isunknown(seen[i][t])) unknown++;
        else if (seen[i][t] !== (pattern[i][t - length + 1] ^ invert)) wrong++;
      end
      for (int t = 0; t < CYCLES; t++)
        if (seen_last[i][t] !== seen[i][t]) strays++;
      if (wrong + unknown > 0) begin
        $display("SCAN chain %0d wrong: %0d of %0d bits wrong (%0d unknown) for %0d flops%s", i, wrong + unknown,
                 CYCLES - length + 1, unknown, length, likeness(i));
      end else if (strays > 0) begin
        $display("SCAN chain %0d wrong: shifts right through %0d flops, but scan_out[%0d] differs from the last flop of the report, %s, in %0d of %0d shifts",
                 i, length, i, LAST[i], strays, CYCLES);
      end else begin
        $display("SCAN chain %0d: %0d flops, %s, ends in %s", i, length, invert ? "inverting" : "not inverting", LAST[i]);
        continue;
      end
      wrong_chains++;
      list = {list, list == "" ? "" : " ", $sformatf("%0d", i)};
    end
    if (wrong_chains > 0) $error("SCAN FAIL: %0d of %0d chains wrong: %s", wrong_chains, CHAINS, list);
    else $display("SCAN PASS: %0d shifts of a random pattern", CYCLES);
  endtask
endmodule
