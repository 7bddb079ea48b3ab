// Kirtle-BSF top level. Groups of four rows enter a two-group skid and go to
// every enabled dimension-probe partition in the same cycle. Each partition's
// results wait in an alignment FIFO until all enabled dimensions have answered
// the oldest group, whose surviving rows then leave compacted through the output
// queue. An arbiter keeps bitmap loads apart from lookups, and the register
// block runs in the core domain behind a four-phase port on reg_clk.

module kirtle_bsf (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [543:0] key_data,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [2:0]   load_dim,
  input  logic [10:0]  load_addr,
  input  logic [63:0]  load_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [3:0]   out_mask,
  output logic [127:0] out_row_id,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  logic             core_rst_sync_n;
  logic             storage_rst_n;
  logic             reg_rst_sync_n;
  logic             dim_rst_n;
  logic             storage_clk;
  logic             storage_enable;

  logic             head_valid;
  logic [543:0]     head_keys;
  logic [31:0]      head_row;
  logic [7:0]       head_mask;
  logic             leave;
  logic             skid_room;
  logic             in_flight;
  logic             waking;
  logic             loading;

  logic             tracker_valid;
  logic             tracker_full;
  logic [31:0]      tracker_row;
  logic [7:0]       tracker_mask;
  logic             retire;

  logic [7:0]       req_valid;
  logic [7:0]       req_ready;
  logic [7:0][67:0] req_keys;
  logic [7:0]       ld_valid;
  logic [10:0]      ld_addr;
  logic [63:0]      ld_data;
  logic [7:0]       res_valid;
  logic [7:0]       res_ready;
  logic [7:0][3:0]  res_hits;
  logic [7:0]       dim_busy;
  logic [7:0][2:0]  stat_replay;
  logic [7:0]       result_valid;
  logic [7:0][3:0]  result_hits;

  logic [7:0]       dim_enable;
  logic [31:0]      row_next;
  logic             port_request;
  logic             port_taken;
  logic             port_ack;
  logic [31:0]      port_rdata;

  // Resets
  reset_sync #(
    .COPIES (2)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n ({storage_rst_n, core_rst_sync_n})
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_rst_sync_n)
  );

  // Partition reset
  always_ff @(posedge core_clk)
    dim_rst_n <= core_rst_sync_n;

  // Storage clock
  // The tracker and alignment FIFOs only change while a group is in the skid
  // or in flight, and they need edges during and just after reset. The enable
  // takes its own copy of the core reset, because the gate's copies are clocked
  // early and the main reset's buffer tree left this path short of setup.
  assign storage_enable = !storage_rst_n || waking || head_valid || tracker_valid;

  clock_gate u_storage_gate (
    .clk         (core_clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // Key input
  bsf_key_skid u_key_skid (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .row_next     (row_next),
    .dim_enable   (dim_enable),
    .req_ready    (req_ready),
    .tracker_full (tracker_full),
    .head_valid   (head_valid),
    .head_keys    (head_keys),
    .head_row     (head_row),
    .head_mask    (head_mask),
    .leave        (leave),
    .room         (skid_room)
  );

  // Dispatch
  // Lane r of dimension d is key row r, dimension d; the key bus runs from
  // the skid's head register to the partition pins with no register between.
  for (genvar d = 0; d < 8; d++) begin : g_dispatch
    assign req_valid[d] = leave && head_mask[d];
    for (genvar r = 0; r < 4; r++) begin : g_lane
      assign req_keys[d][r*17 +: 17] = head_keys[(r*8+d)*17 +: 17];
    end
  end

  // Lookups and loads
  assign in_flight = head_valid || tracker_valid || out_valid;

  bsf_arbiter u_arbiter (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .skid_room  (skid_room),
    .in_flight  (in_flight),
    .dim_busy   (dim_busy),
    .key_ready  (key_ready),
    .waking     (waking),
    .loading    (loading),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_dim   (load_dim),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .ld_valid   (ld_valid),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data)
  );

  // Groups in flight
  bsf_tracker u_tracker (
    .clk        (storage_clk),
    .rst_n      (core_rst_sync_n),
    .push       (leave),
    .push_row   (head_row),
    .push_mask  (head_mask),
    .pop        (retire),
    .head_valid (tracker_valid),
    .full       (tracker_full),
    .head_row   (tracker_row),
    .head_mask  (tracker_mask)
  );

  // Result alignment
  for (genvar d = 0; d < 8; d++) begin : g_align
    bsf_align_fifo u_align_fifo (
      .clk        (storage_clk),
      .rst_n      (core_rst_sync_n),
      .res_valid  (res_valid[d]),
      .res_hits   (res_hits[d]),
      .res_ready  (res_ready[d]),
      .pop        (retire && tracker_mask[d]),
      .head_valid (result_valid[d]),
      .head_hits  (result_hits[d])
    );
  end

  // Survivor output
  bsf_output u_output (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .group_valid  (tracker_valid),
    .group_row    (tracker_row),
    .group_mask   (tracker_mask),
    .result_valid (result_valid),
    .result_hits  (result_hits),
    .retire       (retire),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_mask     (out_mask),
    .out_row_id   (out_row_id)
  );

  // Registers
  bsf_registers u_registers (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .port_request (port_request),
    .port_taken   (port_taken),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .port_ack     (port_ack),
    .port_rdata   (port_rdata),
    .group_accept (key_valid && key_ready),
    .beat_taken   (out_valid && out_ready),
    .beat_mask    (out_mask),
    .stat_replay  (stat_replay),
    .in_flight    (in_flight),
    .loading      (loading),
    .dim_enable   (dim_enable),
    .row_next     (row_next)
  );

  bsf_reg_port u_reg_port (
    .clk        (reg_clk),
    .rst_n      (reg_rst_sync_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (port_request),
    .taken      (port_taken),
    .core_ack   (port_ack),
    .core_rdata (port_rdata)
  );

  // Partitions
  // Chain 4d+c runs through chain c of partition d. The reg_clk chain is
  // stitched after synthesis, so its output is tied here.
  assign scan_out[32] = 1'b0;

  dim_probe u_dim0 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[0]),
    .req_ready   (req_ready[0]),
    .req_keys    (req_keys[0]),
    .ld_valid    (ld_valid[0]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready[0]),
    .res_hits    (res_hits[0]),
    .busy        (dim_busy[0]),
    .stat_replay (stat_replay[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0+:4]),
    .scan_out    (scan_out[0+:4])
  );

  dim_probe u_dim1 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[1]),
    .req_ready   (req_ready[1]),
    .req_keys    (req_keys[1]),
    .ld_valid    (ld_valid[1]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready[1]),
    .res_hits    (res_hits[1]),
    .busy        (dim_busy[1]),
    .stat_replay (stat_replay[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4+:4]),
    .scan_out    (scan_out[4+:4])
  );

  dim_probe u_dim2 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[2]),
    .req_ready   (req_ready[2]),
    .req_keys    (req_keys[2]),
    .ld_valid    (ld_valid[2]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[2]),
    .res_ready   (res_ready[2]),
    .res_hits    (res_hits[2]),
    .busy        (dim_busy[2]),
    .stat_replay (stat_replay[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8+:4]),
    .scan_out    (scan_out[8+:4])
  );

  dim_probe u_dim3 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[3]),
    .req_ready   (req_ready[3]),
    .req_keys    (req_keys[3]),
    .ld_valid    (ld_valid[3]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[3]),
    .res_ready   (res_ready[3]),
    .res_hits    (res_hits[3]),
    .busy        (dim_busy[3]),
    .stat_replay (stat_replay[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[12+:4]),
    .scan_out    (scan_out[12+:4])
  );

  dim_probe u_dim4 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[4]),
    .req_ready   (req_ready[4]),
    .req_keys    (req_keys[4]),
    .ld_valid    (ld_valid[4]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[4]),
    .res_ready   (res_ready[4]),
    .res_hits    (res_hits[4]),
    .busy        (dim_busy[4]),
    .stat_replay (stat_replay[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[16+:4]),
    .scan_out    (scan_out[16+:4])
  );

  dim_probe u_dim5 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[5]),
    .req_ready   (req_ready[5]),
    .req_keys    (req_keys[5]),
    .ld_valid    (ld_valid[5]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[5]),
    .res_ready   (res_ready[5]),
    .res_hits    (res_hits[5]),
    .busy        (dim_busy[5]),
    .stat_replay (stat_replay[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[20+:4]),
    .scan_out    (scan_out[20+:4])
  );

  dim_probe u_dim6 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[6]),
    .req_ready   (req_ready[6]),
    .req_keys    (req_keys[6]),
    .ld_valid    (ld_valid[6]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[6]),
    .res_ready   (res_ready[6]),
    .res_hits    (res_hits[6]),
    .busy        (dim_busy[6]),
    .stat_replay (stat_replay[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[24+:4]),
    .scan_out    (scan_out[24+:4])
  );

  dim_probe u_dim7 (
    .core_clk    (core_clk),
    .rst_n       (dim_rst_n),
    .req_valid   (req_valid[7]),
    .req_ready   (req_ready[7]),
    .req_keys    (req_keys[7]),
    .ld_valid    (ld_valid[7]),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .res_valid   (res_valid[7]),
    .res_ready   (res_ready[7]),
    .res_hits    (res_hits[7]),
    .busy        (dim_busy[7]),
    .stat_replay (stat_replay[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[28+:4]),
    .scan_out    (scan_out[28+:4])
  );

endmodule
