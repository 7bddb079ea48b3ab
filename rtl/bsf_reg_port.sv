// Register port on reg_clk. A host request raises a request level toward the
// core, and the core's acknowledge returns through a synchronizer with the read
// data held stable behind it. The request falls as soon as the acknowledge is
// seen, and a new one waits until that acknowledge has fallen, so a stale
// acknowledge is never taken for a new access.

module bsf_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_seen;

  // Acknowledge crossing
  bit_sync u_ack_sync (
    .clk      (clk),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // Handshake
  // core_rdata is stable while the core's acknowledge is high, so it is
  // captured on the edge that first sees the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request && ack_seen) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= core_rdata;
    end else if (reg_req && !reg_ack && !request && !ack_seen) begin
      request <= 1'b1;
    end else if (reg_ack && !reg_req && !ack_seen) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
