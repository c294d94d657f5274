// Unknown outputs after the shortest resets, on a netlist started from all X
`timescale 1ns / 1ps

module xprop_tb;
  localparam realtime CLK_PERIOD = 0.709;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_TCK_CYCLES = 4;
  localparam int CHECK_CYCLES = 1000;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic hw_valid = 1'b0;
  logic hw_last = 1'b0;
  logic [127:0] hw_data = '0;
  wire hw_ready;
  logic rb_valid = 1'b0;
  logic rb_last = 1'b0;
  logic [127:0] rb_data = '0;
  wire rb_ready;
  wire st_valid;
  logic st_ready = 1'b1;
  wire [63:0] st_data;

  wire ch0_valid, ch1_valid, ch2_valid, ch3_valid;
  logic ch0_ready = 1'b1, ch1_ready = 1'b1, ch2_ready = 1'b1, ch3_ready = 1'b1;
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

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  pag dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Channel outputs by channel
  wire [3:0] ch_valid = {ch3_valid, ch2_valid, ch1_valid, ch0_valid};
  wire [3:0] ch_last = {ch3_last, ch2_last, ch1_last, ch0_last};
  wire [63:0] ch_beat [4] = '{
    {ch0_data, ch0_die, ch0_plane, ch0_page, ch0_mode, ch0_unit, ch0_wl},
    {ch1_data, ch1_die, ch1_plane, ch1_page, ch1_mode, ch1_unit, ch1_wl},
    {ch2_data, ch2_die, ch2_plane, ch2_page, ch2_mode, ch2_unit, ch2_wl},
    {ch3_data, ch3_die, ch3_plane, ch3_page, ch3_mode, ch3_unit, ch3_wl}
  };
  wire [31:0] ch_crc [4] = '{ch0_crc, ch1_crc, ch2_crc, ch3_crc};

  wire [507:0] every_output = {
    hw_ready, rb_ready, st_valid, st_data, ch_valid, ch_last, ch_beat[0], ch_beat[1], ch_beat[2], ch_beat[3],
    ch_crc[0], ch_crc[1], ch_crc[2], ch_crc[3], tap_tdo, scan_out
  };

  bit core_out_of_reset = 1'b0;
  bit tap_out_of_reset = 1'b0;
  int samples = 0;

  // Unknown samples of each output, and the first and last time seen
  int unknown [string];
  realtime first_seen [string];
  realtime last_seen [string];

  task automatic look(string name, bit is_unknown);
    if (!is_unknown) return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_seen[name] = $realtime;
    end
    unknown[name]++;
    last_seen[name] = $realtime;
  endtask

  // Both resets start together, as at power-up, and each is released at its
  // shortest length: trst_n after 4 rising tck edges, rst_n after 8 rising clk
  // edges but not before trst_n, since the request flop of the tck domain
  // holds any value until its reset has been clocked.
  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    wait (trst_n);
    @(negedge clk);
    rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  end

  initial begin
    repeat (RESET_TCK_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_out_of_reset = 1'b1;
  end

  // Every ready, valid and last output and tap_tdo are counted in every
  // cycle. The status data and a channel's identity and data are counted
  // only while their valid is high, and a channel's CRC only on its last
  // beat. The scan outputs carry no meaning outside scan and are not counted.
  always @(negedge clk) begin
    if (core_out_of_reset) begin
      samples++;
      look("hw_ready", $isunknown(hw_ready));
      look("rb_ready", $isunknown(rb_ready));
      look("st_valid", $isunknown(st_valid));
      if (st_valid === 1'b1) look("st_data", $isunknown(st_data));
      for (int n = 0; n < 4; n++) begin
        look($sformatf("ch%0d_valid", n), $isunknown(ch_valid[n]));
        look($sformatf("ch%0d_last", n), $isunknown(ch_last[n]));
        if (ch_valid[n] === 1'b1) look($sformatf("ch%0d identity or data", n), $isunknown(ch_beat[n]));
        if (ch_valid[n] === 1'b1 && ch_last[n] === 1'b1) look($sformatf("ch%0d_crc", n), $isunknown(ch_crc[n]));
      end
    end
    if (tap_out_of_reset) look("tap_tdo", $isunknown(tap_tdo));
  end

  initial begin
    // Before the first clock edge the flops still hold X. If every output
    // were known here, the run would not have started unknown.
    #(CLK_PERIOD / 4);
    if (!$isunknown(every_output)) begin
      $error("XPROP FAIL: every output is known before the first clock edge, so the netlist did not start from X");
      $finish;
    end
    $display("XPROP start: %0d of %0d output bits unknown before the first clock edge", count_unknown(every_output),
             $bits(every_output));

    wait (core_out_of_reset && tap_out_of_reset);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XPROP end: %0d of 48 scan outputs unknown (not counted)", count_unknown(scan_out));
    if (unknown.size() > 0) begin
      string names = "";
      foreach (unknown[name]) begin
        $display("XPROP %s: unknown in %0d samples, from %0.3f ns to %0.3f ns", name, unknown[name],
                 first_seen[name], last_seen[name]);
        names = {names, names == "" ? "" : ", ", name};
      end
      $error("XPROP FAIL: unknown after reset: %s", names);
    end else begin
      $display("XPROP PASS: no control output unknown in %0d clk cycles after rst_n", samples);
    end
    $finish;
  end

  function automatic int count_unknown(logic [507:0] value);
    int count = 0;
    foreach (value[i]) count += $isunknown(value[i]);
    return count;
  endfunction
endmodule
