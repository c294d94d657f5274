// pag with one-flop scan chains, where chains 3 and 4 come out on each other's ports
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

  SDFHx1_ASAP7_75t_R chain0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R chain12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R chain13 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R chain14 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R chain15 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_R chain16 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_R chain17 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_R chain18 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
  SDFHx1_ASAP7_75t_R chain19 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
  SDFHx1_ASAP7_75t_R chain20 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
  SDFHx1_ASAP7_75t_R chain21 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
  SDFHx1_ASAP7_75t_R chain22 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
  SDFHx1_ASAP7_75t_R chain23 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[23]), .QN(scan_out[23]));
  SDFHx1_ASAP7_75t_R chain24 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[24]), .QN(scan_out[24]));
  SDFHx1_ASAP7_75t_R chain25 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[25]), .QN(scan_out[25]));
  SDFHx1_ASAP7_75t_R chain26 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[26]), .QN(scan_out[26]));
  SDFHx1_ASAP7_75t_R chain27 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[27]), .QN(scan_out[27]));
  SDFHx1_ASAP7_75t_R chain28 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[28]), .QN(scan_out[28]));
  SDFHx1_ASAP7_75t_R chain29 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[29]), .QN(scan_out[29]));
  SDFHx1_ASAP7_75t_R chain30 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[30]), .QN(scan_out[30]));
  SDFHx1_ASAP7_75t_R chain31 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[31]), .QN(scan_out[31]));
  SDFHx1_ASAP7_75t_R chain32 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[32]), .QN(scan_out[32]));
  SDFHx1_ASAP7_75t_R chain33 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[33]), .QN(scan_out[33]));
  SDFHx1_ASAP7_75t_R chain34 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[34]), .QN(scan_out[34]));
  SDFHx1_ASAP7_75t_R chain35 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[35]), .QN(scan_out[35]));
  SDFHx1_ASAP7_75t_R chain36 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[36]), .QN(scan_out[36]));
  SDFHx1_ASAP7_75t_R chain37 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[37]), .QN(scan_out[37]));
  SDFHx1_ASAP7_75t_R chain38 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[38]), .QN(scan_out[38]));
  SDFHx1_ASAP7_75t_R chain39 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[39]), .QN(scan_out[39]));
  SDFHx1_ASAP7_75t_R chain40 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[40]), .QN(scan_out[40]));
  SDFHx1_ASAP7_75t_R chain41 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[41]), .QN(scan_out[41]));
  SDFHx1_ASAP7_75t_R chain42 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[42]), .QN(scan_out[42]));
  SDFHx1_ASAP7_75t_R chain43 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[43]), .QN(scan_out[43]));
  SDFHx1_ASAP7_75t_R chain44 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[44]), .QN(scan_out[44]));
  SDFHx1_ASAP7_75t_R chain45 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[45]), .QN(scan_out[45]));
  SDFHx1_ASAP7_75t_R chain46 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[46]), .QN(scan_out[46]));
  SDFHx1_ASAP7_75t_R chain47 (.CLK(tck), .D(1'b0), .SE(scan_en), .SI(scan_in[47]), .QN(scan_out[47]));
endmodule
