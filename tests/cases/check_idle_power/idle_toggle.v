// Four registered inputs with parity, and one SRAM macro whose power is left out
module idle_toggle (clk, enable, data_in, data_out, parity);
  input clk;
  input enable;
  input [3:0] data_in;
  output [3:0] data_out;
  output parity;
  wire [3:0] state_n;
  wire [3:0] state;
  wire [1:0] pair;
  wire [31:0] read_data;

  DFFHQNx1_ASAP7_75t_R u_state_0 (.CLK(clk), .D(data_in[0]), .QN(state_n[0]));
  DFFHQNx1_ASAP7_75t_R u_state_1 (.CLK(clk), .D(data_in[1]), .QN(state_n[1]));
  DFFHQNx1_ASAP7_75t_R u_state_2 (.CLK(clk), .D(data_in[2]), .QN(state_n[2]));
  DFFHQNx1_ASAP7_75t_R u_state_3 (.CLK(clk), .D(data_in[3]), .QN(state_n[3]));
  INVx1_ASAP7_75t_R u_invert_0 (.A(state_n[0]), .Y(state[0]));
  INVx1_ASAP7_75t_R u_invert_1 (.A(state_n[1]), .Y(state[1]));
  INVx1_ASAP7_75t_R u_invert_2 (.A(state_n[2]), .Y(state[2]));
  INVx1_ASAP7_75t_R u_invert_3 (.A(state_n[3]), .Y(state[3]));
  BUFx2_ASAP7_75t_R u_output_0 (.A(state[0]), .Y(data_out[0]));
  BUFx2_ASAP7_75t_R u_output_1 (.A(state[1]), .Y(data_out[1]));
  BUFx2_ASAP7_75t_R u_output_2 (.A(state[2]), .Y(data_out[2]));
  BUFx2_ASAP7_75t_R u_output_3 (.A(state[3]), .Y(data_out[3]));
  XOR2xp5_ASAP7_75t_R u_pair_0 (.A(state[0]), .B(state[1]), .Y(pair[0]));
  XOR2xp5_ASAP7_75t_R u_pair_1 (.A(state[2]), .B(state[3]), .Y(pair[1]));
  XOR2xp5_ASAP7_75t_R u_parity (.A(pair[0]), .B(pair[1]), .Y(parity));
  fakeram7_256x32 u_ram (.clk(clk), .ce_in(enable), .we_in(1'b0), .addr_in({state, state}), .wd_in(32'b0), .rd_out(read_data));
endmodule
