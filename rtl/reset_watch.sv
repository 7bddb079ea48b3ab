// Reset watch: a reset of another domain brought into clk as a level, for logic that must
// stop at once when that reset falls. It is a two-stage reset synchronizer without the
// retiming stages of reset_sync: the output falls as soon as rst_n falls, so an edge of clk
// that comes after the fall already sees it, and rises on the second edge of clk after
// rst_n rises.

module reset_watch (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic watch_rst_n
);

  logic first_qn;
  logic second_qn;

  // The second stage is preset rather than cleared, so its QN is already the
  // active-low level and no inverter sits between the two stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  assign watch_rst_n = test_mode ? rst_n : second_qn;

endmodule
