// Reset synchronizer with a test-mode bypass

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] sync_rst_n
);

  logic            first_qn;
  logic            second_qn;
  logic [COPIES:0] retime;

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
  always_ff @(posedge clk)
    retime[0] <= second_qn;

  // The last stage is built COPIES times side by side (retime[1] and up), so
  // that a critical load can take a copy away from the main reset's buffer
  // tree. Keep stops synthesis from merging the equal registers, and it goes
  // on one single-bit register each, since Yosys still merged the equal bits
  // of one kept two-bit register.
  for (genvar i = 1; i <= COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk)
      retime[i] <= retime[0];
  end

  assign sync_rst_n = test_mode ? {COPIES{rst_n}} : retime[COPIES:1];

endmodule
