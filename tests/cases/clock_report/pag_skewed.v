// Two registers of clk, one behind twelve extra buffers: far more skew than the tree may have
module pag (input clk, input tck, input a, output y, output z);
  wire [12:0] late;
  wire d;
  assign late[0] = clk;
  BUFx2_ASAP7_75t_R u_late0 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R u_late1 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R u_late2 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R u_late3 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R u_late4 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R u_late5 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R u_late6 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R u_late7 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R u_late8 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_R u_late9 (.A(late[9]), .Y(late[10]));
  BUFx2_ASAP7_75t_R u_late10 (.A(late[10]), .Y(late[11]));
  BUFx2_ASAP7_75t_R u_late11 (.A(late[11]), .Y(late[12]));
  DFFHQNx1_ASAP7_75t_R u_early (.CLK(clk), .D(a), .QN(d));
  DFFHQNx1_ASAP7_75t_R u_late (.CLK(late[12]), .D(d), .QN(y));
  DFFHQNx1_ASAP7_75t_R u_test (.CLK(tck), .D(a), .QN(z));
endmodule
