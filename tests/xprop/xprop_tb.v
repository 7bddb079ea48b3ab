// Idle run after reset, with every control output of the top watched for X or Z
`timescale 1ns/100fs

`ifndef XPROP_TOP
`define XPROP_TOP kirtle_bsf
`endif

module xprop_tb;

  localparam real CORE_HALF_NS = 0.4445;
  localparam real REG_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 96;
  localparam int WATCHED_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 128;

  reg          core_clk = 1'b0;
  reg          reg_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;

  // Data buses stay unknown, controls are idle
  reg          key_valid = 1'b0;
  reg  [543:0] key_data = {544{1'bx}};
  reg          load_valid = 1'b0;
  reg  [2:0]   load_dim = 3'bx;
  reg  [10:0]  load_addr = 11'bx;
  reg  [63:0]  load_data = {64{1'bx}};
  reg          out_ready = 1'b1;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [7:0]   reg_addr = 8'bx;
  reg  [31:0]  reg_wdata = 32'bx;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [32:0]  scan_in = 33'b0;

  wire         key_ready;
  wire         load_ready;
  wire         out_valid;
  wire [3:0]   out_mask;
  wire [127:0] out_row_id;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [32:0]  scan_out;

  `XPROP_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_dim   (load_dim),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_mask   (out_mask),
    .out_row_id (out_row_id),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  integer cycles = 0;
  integer watched = 0;
  integer unknown = 0;
  reg watching = 1'b0;

  `define WATCH(signal) \
    if (^signal === 1'bx) begin \
      unknown = unknown + 1; \
      if (unknown <= 20) \
        $display("XPROP unknown at %.3f ns, cycle %0d: %s = %b", $realtime, cycles, `"signal`", signal); \
    end

  // Outputs are sampled between core clock edges
  always @(negedge core_clk) begin
    cycles = cycles + 1;
    if (watching) begin
      watched = watched + 1;
      `WATCH(key_ready)
      `WATCH(load_ready)
      `WATCH(out_valid)
      `WATCH(out_mask)
      `WATCH(reg_ack)
      `WATCH(scan_out)
    end
  end

  // Both resets are held for several reg_clk edges and released together. Watching starts in the
  // last cycles of reset, once the reset has reached every register in both domains.
  initial begin
    repeat (RESET_CYCLES - WATCHED_RESET_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    repeat (WATCHED_RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("XPROP checked %0d core cycles, %0d unknown samples", watched, unknown);
    $finish;
  end

endmodule
