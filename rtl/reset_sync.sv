// Reset synchronizer with a test-mode bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic       first_qn;
  logic       second_qn;
  logic [1:0] retime;

  // Synchronizer
  // The second stage is preset rather than cleared, so its QN is already the
  // active-low reset and no inverter sits between the two stages.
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

  // Retiming
  // These two stages make the assertion synchronous as well, so the logic
  // sees reset on the third edge after the port falls.
  always_ff @(posedge clk) begin
    retime[0] <= second_qn;
    retime[1] <= retime[0];
  end

  assign sync_rst_n = test_mode ? rst_n : retime[1];

endmodule
