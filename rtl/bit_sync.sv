// Two-stage synchronizer for a level

module bit_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
