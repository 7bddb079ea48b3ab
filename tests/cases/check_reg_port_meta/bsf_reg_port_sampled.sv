// Bad input of check_reg_port_meta: a register port whose request and acknowledge
// both sample the core-reset watch on one edge. Its taken output is tied low, so
// the core's register block behaves as it did before it had that input.
//
// Register port on reg_clk. A host request raises a request level toward the
// core, and the core's acknowledge returns through a synchronizer with the read
// data held stable behind it. The request falls as soon as the acknowledge is
// seen, and a new one waits until that acknowledge has fallen, so a stale
// acknowledge is never taken for a new access.
//
// A core reset clears the core's registers, its acknowledge and any write it
// has already performed, so an acknowledge raised before the reset must not
// complete the access. The core reset is watched here on reg_clk: from the
// fall of core_rst_n until the second reg_clk edge after it rises, no
// acknowledge is taken and the request stays as it is, so the core performs
// the access again once it is out of reset. The acknowledge synchronizer then
// holds only samples taken after core_rst_n rose, when the core's acknowledge
// has been cleared by its reset (core_rst_n is held low for at least three
// core cycles), so the first acknowledge taken is that of the access the core
// performs after the reset, and its read data are stable.

module bsf_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        taken,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_seen;
  logic core_up;

  // Acknowledge crossing
  bit_sync u_ack_sync (
    .clk      (clk),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // Core reset watch
  reset_watch u_core_watch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .watch_rst_n (core_up)
  );

  // Handshake
  // core_rdata is stable while the core's acknowledge is high, so it is
  // captured on the edge that first sees the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request && ack_seen && core_up) begin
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

  assign taken = 1'b0;

endmodule
