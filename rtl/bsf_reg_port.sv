// Register port on reg_clk. A host request raises a request level toward the
// core, and the core's acknowledge comes back through a synchronizer with the
// read data held behind it. We take no acknowledge from the fall of core_rst_n
// until the second reg_clk edge after its rise, so an access caught by a core
// reset is performed again once the core is out of it.
//
// The core-reset watch falls asynchronously, so only reg_ack samples it. The
// request stays high until reg_ack has taken an acknowledge and falls on the
// edge after, so an access is never asked for twice. reg_ack also goes to the
// core as `taken`, where it stops any access from the edge that takes the
// acknowledge on, and the read data are shown only while reg_ack is high.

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
  // An acknowledge is offered while an access is pending and the synchronized
  // acknowledge is high; reg_ack takes it once the core is out of reset. The
  // request falls only on the edge after reg_ack rises. An offer that reg_ack
  // does not take leaves it high, and the core then performs the access once
  // after its reset on that same level.
  assign offered = pending && ack_seen && !reg_ack;
  assign taken = reg_ack;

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
    else if (reg_ack)
      request <= 1'b0;
    else if ((pending || reg_req) && !ack_seen)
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

endmodule
