// pag with a last flag that keeps its unknown start value
module pag (
  input clk, input rst_n, input tck, input trst_n,
  input hw_valid, input hw_last, output hw_ready, input [127:0] hw_data,
  input rb_valid, input rb_last, output rb_ready, input [127:0] rb_data,
  output st_valid, input st_ready, output [63:0] st_data,
  output ch0_valid, input ch0_ready, output [31:0] ch0_data, output ch0_last, output [31:0] ch0_crc,
  output [3:0] ch0_die, output [1:0] ch0_plane, output [1:0] ch0_page, output ch0_mode, output [6:0] ch0_unit, output [15:0] ch0_wl,
  output ch1_valid, input ch1_ready, output [31:0] ch1_data, output ch1_last, output [31:0] ch1_crc,
  output [3:0] ch1_die, output [1:0] ch1_plane, output [1:0] ch1_page, output ch1_mode, output [6:0] ch1_unit, output [15:0] ch1_wl,
  output ch2_valid, input ch2_ready, output [31:0] ch2_data, output ch2_last, output [31:0] ch2_crc,
  output [3:0] ch2_die, output [1:0] ch2_plane, output [1:0] ch2_page, output ch2_mode, output [6:0] ch2_unit, output [15:0] ch2_wl,
  output ch3_valid, input ch3_ready, output [31:0] ch3_data, output ch3_last, output [31:0] ch3_crc,
  output [3:0] ch3_die, output [1:0] ch3_plane, output [1:0] ch3_page, output ch3_mode, output [6:0] ch3_unit, output [15:0] ch3_wl,
  input tap_sel, input tap_capture_dr, input tap_shift_dr, input tap_update_dr, input tap_tdi, output tap_tdo,
  input scan_en, input test_mode, input [47:0] scan_in, output [47:0] scan_out
);

  // A last flag from a register that no reset reaches
  wire last_d;
  DFFHQNx1_ASAP7_75t_R last_q (.CLK(clk), .D(last_d), .QN(ch0_last));
  INVx1_ASAP7_75t_R last_hold (.A(ch0_last), .Y(last_d));

  assign hw_ready = rst_n;
  assign rb_ready = rst_n;
  assign st_valid = 1'b0;
  assign tap_tdo = 1'b0;
  assign {ch0_valid, ch1_valid, ch2_valid, ch3_valid} = 4'b0;
  assign {ch1_last, ch2_last, ch3_last} = 3'b0;
endmodule
