// Register block in the core domain. The register port's request level is
// synchronized here and the access is done once, on the edge that first sees
// it: a write is applied and read data is captured into a holding register.
// The acknowledge rises on the edge after the access and falls as soon as the
// synchronized request does. The port's reg_ack comes in as port_taken through
// a synchronizer of its own: once it is seen, no access starts, so a core
// leaving reset while the request is still seen high does not perform an
// access that the port has already acknowledged.

module bsf_registers (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            port_request,
  input  logic            port_taken,
  input  logic            reg_write,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            port_ack,
  output logic [31:0]     port_rdata,

  input  logic            group_accept,
  input  logic            beat_taken,
  input  logic [3:0]      beat_mask,
  input  logic [7:0][2:0] stat_replay,
  input  logic            in_flight,
  input  logic            loading,

  output logic [7:0]      dim_enable,
  output logic [31:0]     row_next
);

  localparam logic [7:0] DIM_ENABLE = 8'h00;
  localparam logic [7:0] ROW_BASE = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] ROWS_IN = 8'h10;
  localparam logic [7:0] ROWS_OUT = 8'h14;
  localparam logic [7:0] GROUPS_IN = 8'h18;
  localparam logic [7:0] REPLAYS0 = 8'h20;

  logic                   request_seen;
  logic                   taken_seen;
  logic                   access;
  logic                   write_enable;
  logic [31:0]            read_value;
  logic                   base_write;
  logic                   row_step;
  logic [31:0]            row_base;
  logic                   accept_taken;
  logic [31:0]            groups_in;
  logic [31:0]            rows_out;
  logic [2:0]             beat_rows;
  logic [2:0]             rows_taken;
  logic [7:0][2:0]        replay_sampled;
  logic [7:0][31:0]       replays;

  // Request crossing
  // reg_write, reg_addr and reg_wdata are held by the host until reg_ack
  // rises, so they are sampled directly once the request is seen.
  bit_sync u_request_sync (
    .clk      (clk),
    .async_in (port_request),
    .sync_out (request_seen)
  );

  bit_sync u_taken_sync (
    .clk      (clk),
    .async_in (port_taken),
    .sync_out (taken_seen)
  );

  assign access = request_seen && !taken_seen && !port_ack;
  assign write_enable = access && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_ack <= 1'b0;
    else if (access)
      port_ack <= 1'b1;
    else if (!request_seen)
      port_ack <= 1'b0;
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (reg_addr)
      DIM_ENABLE: read_value = {24'd0, dim_enable};
      ROW_BASE: read_value = row_next;
      STATUS: read_value = {30'd0, loading, in_flight};
      // Four rows per group, so ROWS_IN is read from the group counter.
      ROWS_IN: read_value = {groups_in[29:0], 2'b00};
      ROWS_OUT: read_value = rows_out;
      GROUPS_IN: read_value = groups_in;
      default: begin
        if (reg_addr[7:5] == REPLAYS0[7:5] && reg_addr[1:0] == 2'b00)
          read_value = replays[reg_addr[4:2]];
      end
    endcase
  end

  // port_rdata has no reset. It is written only by an access out of reset, on
  // the edge that raises port_ack, so it stays as it is while the core is in
  // reset and while its acknowledge crosses to reg_clk.
  always_ff @(posedge clk) begin
    if (access && rst_n)
      port_rdata <= reg_write ? '0 : read_value;
  end

  // Dimension enables and row IDs
  // The acceptance is registered before it advances row_base, which keeps
  // key_valid off these 32 enables, and row_next adds the step still pending.
  // A ROW_BASE write wins over an acceptance on the same edge and cancels its
  // step, because that group has already taken the old row_next.
  assign base_write = write_enable && (reg_addr == ROW_BASE);
  assign row_next = row_step ? row_base + 32'd4 : row_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dim_enable <= '0;
      row_step <= 1'b0;
      row_base <= '0;
    end else begin
      if (write_enable && (reg_addr == DIM_ENABLE))
        dim_enable <= reg_wdata[7:0];
      row_step <= group_accept && !base_write;
      if (base_write)
        row_base <= reg_wdata;
      else if (row_step)
        row_base <= row_next;
    end
  end

  // Counters
  // The port handshakes are registered before they count, so key_valid and
  // out_ready drive a few flops here rather than the counter enables.
  always_comb begin
    beat_rows = '0;
    for (int l = 0; l < 4; l++)
      beat_rows = beat_rows + 3'(beat_mask[l]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_taken <= 1'b0;
      rows_taken <= '0;
      groups_in <= '0;
      rows_out <= '0;
      replay_sampled <= '0;
      replays <= '0;
    end else begin
      accept_taken <= group_accept;
      rows_taken <= beat_taken ? beat_rows : 3'd0;
      if (accept_taken)
        groups_in <= groups_in + 32'd1;
      rows_out <= rows_out + 32'(rows_taken);
      replay_sampled <= stat_replay;
      for (int d = 0; d < 8; d++)
        replays[d] <= replays[d] + 32'(replay_sampled[d]);
    end
  end

endmodule
