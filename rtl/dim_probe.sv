// Dimension-probe partition. Lookups of four keys a cycle wait in a request FIFO, win their
// banks in the pick or replay from the pool, read one bitmap bit each and retire in group order
// through the completion buffer. Port registers run on the ungated clock, and everything behind
// them on a branch that a root gate stops whenever the partition holds no work.
module dim_probe
  import bsf_pkg::*;
#(
  parameter int POOL_DEPTH = 16,
  parameter int COMPLETION_DEPTH = 16
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic req_valid,
  output logic req_ready,
  input  logic [LANES*KEY_WIDTH-1:0] req_keys,

  input  logic ld_valid,
  input  logic [LOAD_ADDR_WIDTH-1:0] ld_addr,
  input  logic [LOAD_DATA_WIDTH-1:0] ld_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [LANES-1:0] res_hits,

  output logic busy,
  output logic [2:0] stat_replay,

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  localparam int REQUEST_FIFO_DEPTH = 4;
  localparam int REQUEST_READY_MARGIN = 3;
  localparam int RESET_HOLD_CYCLES = 3;
  localparam int GROUP_WIDTH = $clog2(COMPLETION_DEPTH);
  localparam int TAG_WIDTH = GROUP_WIDTH + LANE_WIDTH;
  localparam int SOURCES = POOL_DEPTH + LANES;
  localparam int SOURCE_WIDTH = $clog2(SOURCES);
  localparam int HOLD_WIDTH = $clog2(RESET_HOLD_CYCLES + 1);

  // Pin registers
  logic rst_n_pin;
  logic req_valid_pin;
  logic [LANES-1:0][KEY_WIDTH-1:0] req_keys_pin;
  logic ld_valid_pin;
  logic [LOAD_ADDR_WIDTH-1:0] ld_addr_pin;
  logic [LOAD_DATA_WIDTH-1:0] ld_data_pin;
  logic res_ready_pin;
  logic reset;

  always_ff @(posedge core_clk) begin
    rst_n_pin <= rst_n;
    req_valid_pin <= req_valid;
    req_keys_pin <= req_keys;
    ld_valid_pin <= ld_valid;
    ld_addr_pin <= ld_addr;
    ld_data_pin <= ld_data;
    res_ready_pin <= res_ready;
  end

  assign reset = ~rst_n_pin;

  // Root clock gate
  // The enable comes only from registers, and it holds the branch running through a reset
  // and for a few edges after it, so that the edge that releases the reset is never swallowed.
  logic clk;
  logic clock_enable;
  logic [HOLD_WIDTH-1:0] reset_hold;
  logic fifo_empty;
  logic completion_empty;
  logic load_valid;

  assign clock_enable = reset
                      | (reset_hold != '0)
                      | req_valid_pin
                      | ld_valid_pin
                      | ~fifo_empty
                      | ~completion_empty
                      | load_valid;

  clock_gate u_root_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_hold <= HOLD_WIDTH'(RESET_HOLD_CYCLES);
    end else if (reset_hold != '0) begin
      reset_hold <= reset_hold - 1'b1;
    end
  end

  // Request FIFO
  logic head_valid;
  logic [LANES-1:0][KEY_WIDTH-1:0] head_keys;
  logic enter;
  logic ready_next;

  probe_request_fifo #(
    .DEPTH(REQUEST_FIFO_DEPTH),
    .WIDTH(LANES * KEY_WIDTH),
    .READY_MARGIN(REQUEST_READY_MARGIN)
  ) u_fifo (
    .clk(clk),
    .reset(reset),
    .push_valid(req_valid_pin),
    .push_data(req_keys_pin),
    .head_valid(head_valid),
    .head_data(head_keys),
    .pop(enter),
    .empty(fifo_empty),
    .ready_next(ready_next)
  );

  // Pick and replay pool
  logic completion_free;
  logic [GROUP_WIDTH-1:0] completion_slot;
  logic [2:0] replay_count;
  logic [BANKS-1:0] grant_valid;
  logic [BANKS-1:0][SOURCE_WIDTH-1:0] grant_source;
  logic [SOURCES-1:0][ROW_WIDTH-1:0] source_row;
  logic [SOURCES-1:0][BIT_WIDTH-1:0] source_bit;
  logic [SOURCES-1:0][TAG_WIDTH-1:0] source_tag;

  probe_pool #(
    .POOL_DEPTH(POOL_DEPTH),
    .GROUP_WIDTH(GROUP_WIDTH)
  ) u_pool (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_keys(head_keys),
    .completion_free(completion_free),
    .completion_slot(completion_slot),
    .enter(enter),
    .replay_count(replay_count),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .source_row(source_row),
    .source_bit(source_bit),
    .source_tag(source_tag)
  );

  // Load stage
  row_t load_row;
  logic [BANKS-1:0] load_write;
  logic [WORD_WIDTH-1:0] even_data;
  logic [WORD_WIDTH-1:0] odd_data;

  probe_load u_load (
    .clk(clk),
    .reset(reset),
    .load_request(ld_valid_pin),
    .load_address(ld_addr_pin),
    .load_data(ld_data_pin),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_write(load_write),
    .even_data(even_data),
    .odd_data(odd_data)
  );

  // Crossbar and banks
  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0][TAG_WIDTH-1:0] result_tag;
  logic [BANKS-1:0] result_hit;

  probe_crossbar #(
    .SOURCES(SOURCES),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_crossbar (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .source_row(source_row),
    .source_bit(source_bit),
    .source_tag(source_tag),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_write(load_write),
    .even_data(even_data),
    .odd_data(odd_data),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit)
  );

  // Completion buffer and result register
  probe_completion #(
    .COMPLETION_DEPTH(COMPLETION_DEPTH)
  ) u_completion (
    .clk(clk),
    .port_clk(core_clk),
    .reset(reset),
    .allocate(enter),
    .free(completion_free),
    .empty(completion_empty),
    .tail(completion_slot),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_ready(res_ready_pin),
    .res_valid(res_valid),
    .res_hits(res_hits)
  );

  // Output registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      req_ready <= 1'b0;
      busy <= 1'b0;
      stat_replay <= '0;
    end else begin
      req_ready <= ready_next;
      busy <= req_valid_pin | ld_valid_pin | ~fifo_empty | ~completion_empty | load_valid | res_valid;
      stat_replay <= replay_count;
    end
  end

  assign scan_out = '0;

endmodule
