// Bad input of check_reg_port_meta: a register port that lowers its request on
// every offered edge and raises it again for an access it did not take, which
// can have the core perform a write twice after a short core reset. Its taken
// output is tied low, so the core's register block behaves as it did before it
// had that input.
//
// Register port on reg_clk. A host request raises a request level toward the
// core, and the core's acknowledge comes back through a synchronizer with the
// read data held behind it. We take no acknowledge from the fall of core_rst_n
// until the second reg_clk edge after its rise, so an access caught by a core
// reset is performed again once the core is out of it.
//
// The core-reset watch falls asynchronously, so only reg_ack samples it. No
// other flop depends on the watch, so they all agree on whether an edge took
// the acknowledge, and the read data are shown only while reg_ack is high.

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

  logic        ack_seen;
  logic        core_up;
  logic        pending;
  logic        offered;
  logic [31:0] rdata_held;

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
  // The request falls on every offered edge, whether reg_ack takes the
  // acknowledge or not. An access that reg_ack did not take stays pending, and
  // its request rises again once the core's acknowledge has been cleared.
  assign offered = pending && ack_seen && !reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else if (offered && core_up)
      reg_ack <= 1'b1;
    else if (reg_ack && !reg_req && !ack_seen)
      reg_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (reg_ack)
      pending <= 1'b0;
    else if (reg_req && !ack_seen)
      pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (offered)
      request <= 1'b0;
    else if ((pending || reg_req) && !reg_ack && !ack_seen)
      request <= 1'b1;
  end

  // Read data
  // Captured on every offered edge, without the watch. The last capture is on
  // the edge that raises reg_ack, when core_rdata has been stable for a cycle.
  // Captures while the core is in reset can be torn, but are overwritten.
  always_ff @(posedge clk) begin
    if (offered)
      rdata_held <= core_rdata;
  end

  assign reg_rdata = reg_ack ? rdata_held : '0;

  assign taken = 1'b0;

endmodule
