// Chain 0 has a flop whose SE is tied low; in chain 1 one flop still takes its own QN as SI
module broken_chains (core_clk, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire gated_clk;
 wire low;
 wire first_0;
 wire second_0;
 wire third_0;
 wire first_1;
 wire second_1;
 wire third_1;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R chain_0_first (.CLK(gated_clk), .D(third_1), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
 SDFHx1_ASAP7_75t_R chain_0_second (.CLK(gated_clk), .D(first_1), .SE(low), .SI(first_0), .QN(second_0));
 SDFHx1_ASAP7_75t_R chain_0_third (.CLK(core_clk), .D(second_0), .SE(scan_en), .SI(second_0), .QN(third_0));
 BUFx2_ASAP7_75t_R chain_0_out (.A(third_0), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain_1_first (.CLK(core_clk), .D(third_0), .SE(scan_en), .SI(scan_in[1]), .QN(first_1));
 SDFHx1_ASAP7_75t_R chain_1_second (.CLK(core_clk), .D(first_1), .SE(scan_en), .SI(second_1), .QN(second_1));
 SDFHx1_ASAP7_75t_R chain_1_third (.CLK(core_clk), .D(second_1), .SE(scan_en), .SI(second_1), .QN(third_1));
 BUFx2_ASAP7_75t_R chain_1_out (.A(third_1), .Y(scan_out[1]));
endmodule
