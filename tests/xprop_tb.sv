// Unknown control outputs after reset, on a netlist started from all X
`timescale 1ns / 1ps

module xprop_tb;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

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

  always #0.5 clk = ~clk;
  always #10 tck = ~tck;

  // The outputs that a neighbour acts on
  wire [11:0] control = {
    hw_ready, rb_ready, st_valid, tap_tdo,
    ch0_valid, ch1_valid, ch2_valid, ch3_valid,
    ch0_last, ch1_last, ch2_last, ch3_last
  };
  localparam string NAMES [12] = '{
    "hw_ready", "rb_ready", "st_valid", "tap_tdo",
    "ch0_valid", "ch1_valid", "ch2_valid", "ch3_valid",
    "ch0_last", "ch1_last", "ch2_last", "ch3_last"
  };

  int unknown = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge tck);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int i = 0; i < 12; i++) begin
        if ($isunknown(control[11 - i])) begin
          if (unknown < 20) $display("XPROP %0t: %s is %b", $time, NAMES[i], control[11 - i]);
          unknown++;
        end
      end
    end
    if (unknown > 0) begin
      $error("XPROP FAIL: %0d unknown control values after reset", unknown);
    end else begin
      $display("XPROP PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end
endmodule
