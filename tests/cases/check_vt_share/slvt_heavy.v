// Ten logic cells, three of them SLVT (30%), beside a macro and a tap that are not counted
module slvt_heavy (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire [7:0] n;
  wire [31:0] read_data;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inverter (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n[1]), .Y(n[2]));
  NOR2x1_ASAP7_75t_L u_nor (.A(n[2]), .B(a), .Y(n[3]));
  AND2x2_ASAP7_75t_L u_and (.A(n[3]), .B(b), .Y(n[4]));
  OR2x2_ASAP7_75t_L u_or (.A(n[4]), .B(a), .Y(n[5]));
  XOR2xp5_ASAP7_75t_L u_xor (.A(n[5]), .B(b), .Y(n[6]));
  INVx1_ASAP7_75t_R u_output (.A(n[6]), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n[6]), .QN(n[7]));
  INVx1_ASAP7_75t_L u_flop_output (.A(n[7]), .Y(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram7_256x32 u_ram (.clk(clk), .ce_in(a), .we_in(b), .addr_in(n), .wd_in(read_data), .rd_out(read_data));
endmodule
