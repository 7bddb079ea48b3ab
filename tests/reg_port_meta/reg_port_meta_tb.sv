// Register port netlist against the RTL register block, with a core reset placed near one acknowledge
`timescale 1ps/1ps

module reg_port_meta_tb;

  localparam time REG_HALF = 5000;
  localparam time CORE_HIGH = 444;
  localparam time CORE_LOW = 445;
  localparam time HOST_DELAY = 4000;
  localparam time IDLE_TIME = 400_000;
  localparam int WAIT_LIMIT = 200;

  // Run settings
  // reset_fall is the absolute time at which core_rst_n falls, 0 for none, and
  // reset_low how long it stays low.
  integer seed = 1;
  integer read_form = 0;
  time core_phase = 0;
  time reset_fall = 0;
  time reset_low = 10 * (CORE_HIGH + CORE_LOW);

  logic        reg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        test_mode = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire         core_rst_sync_n;
  wire         storage_rst_n;
  wire         reg_rst_sync_n;
  wire         port_request;
  wire         port_taken;
  wire         port_ack;
  wire  [31:0] port_rdata;
  wire  [7:0]  dim_enable;
  wire  [31:0] row_next;

  // Every flip-flop of the port netlist draws from this one state, so each
  // decides on its own and a run repeats exactly for its seed. The seed is
  // mixed first and bit 16 is taken, because the low bit of the first $random
  // is 0 for every small seed.
  integer random_state;

  function automatic logic draw();
    integer value;
    value = $random(random_state);
    draw = value[16];
  endfunction

  function automatic integer mix(input integer value);
    logic [31:0] bits;
    bits = value;
    bits = bits ^ (bits >> 16);
    bits = bits * 32'h85eb_ca6b;
    bits = bits ^ (bits >> 13);
    bits = bits * 32'hc2b2_ae35;
    bits = bits ^ (bits >> 16);
    mix = bits;
  endfunction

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

  // Core side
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
    .group_accept (1'b0),
    .beat_taken   (1'b0),
    .beat_mask    (4'b0),
    .stat_replay  (24'b0),
    .in_flight    (1'b0),
    .loading      (1'b0),
    .dim_enable   (dim_enable),
    .row_next     (row_next)
  );

  // Port under test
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

  // Clocks
  always #REG_HALF reg_clk = !reg_clk;

  task automatic run_core_clock();
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
      #CORE_LOW;
    end
  endtask

  // The draws start afresh from the fall, so a run follows its dry run exactly
  // up to the fall and the two offsets of one seed draw apart.
  task automatic run_core_reset();
    #(reset_fall - $time);
    random_state = mix(seed ^ reset_fall);
    core_rst_n = 1'b0;
    #(reset_low);
    core_rst_n = 1'b1;
  endtask

  // Host
  // The host works on reg_clk and drives and samples 4 ns after each rising
  // edge. After the acknowledge it may leave other data on the bus.
  task automatic access(input int index, input logic write, input logic [7:0] address,
                        input logic [31:0] data, input logic [31:0] data_after);
    int cycles;

    @(posedge reg_clk);
    #HOST_DELAY;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    $display("ACCESS %0d %0t write %0d addr %h wdata %h", index, $time, write, address, data);

    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #HOST_DELAY;
      cycles++;
      if (cycles == WAIT_LIMIT) begin
        $display("TIMEOUT %0t no reg_ack for access %0d", $time, index);
        $finish;
      end
    end
    $display("DATA %0d %0t %h", index, $time, reg_rdata);
    reg_req = 1'b0;
    reg_wdata = data_after;

    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #HOST_DELAY;
      cycles++;
      if (cycles == WAIT_LIMIT) begin
        $display("TIMEOUT %0t reg_ack stays high after access %0d", $time, index);
        $finish;
      end
    end
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("read_form=%d", read_form));
    void'($value$plusargs("core_phase=%d", core_phase));
    void'($value$plusargs("reset_fall=%d", reset_fall));
    void'($value$plusargs("reset_low=%d", reset_low));
    random_state = mix(seed);
    $display("RUN seed %0d read_form %0d core_phase %0t reset_fall %0t reset_low %0t",
             seed, read_form, core_phase, reset_fall, reset_low);

    fork
      run_core_clock();
    join_none

    #32_000;
    core_rst_n = 1'b1;
    #20_000;
    reg_rst_n = 1'b1;
    #150_000;

    if (reset_fall != 0)
      fork
        run_core_reset();
      join_none

    if (read_form == 0) begin
      access(0, 1'b1, 8'h00, 32'h0000_006e, 32'h0000_0055);
      #IDLE_TIME;
      access(1, 1'b0, 8'h00, 32'h0, 32'h0);
    end else begin
      access(0, 1'b1, 8'h04, 32'ha5a5_a5a5, 32'ha5a5_a5a5);
      access(1, 1'b0, 8'h04, 32'h0, 32'h0);
      access(2, 1'b0, 8'h04, 32'h0, 32'h0);
    end

    #IDLE_TIME;
    $display("END %0t", $time);
    $finish;
  end

  // Trace
  // $strobe prints the settled values of each time step.
  always @(core_rst_n)
    $strobe("T %0t core_rst_n %b", $time, core_rst_n);

  always @(reg_req)
    $strobe("T %0t reg_req %b", $time, reg_req);

  always @(reg_ack)
    $strobe("T %0t reg_ack %b", $time, reg_ack);

  always @(reg_rdata)
    $strobe("T %0t reg_rdata %h", $time, reg_rdata);

  always @(port_request)
    $strobe("T %0t request %b", $time, port_request);

  always @(port_ack)
    $strobe("T %0t core_ack %b", $time, port_ack);

  always @(dim_enable)
    $strobe("T %0t dim_enable %h", $time, dim_enable);

  always @(posedge core_clk)
    if (u_registers.access && u_registers.rst_n)
      $display("CORE %0t write %b addr %h wdata %h read %h",
               $time, reg_write, reg_addr, reg_wdata, u_registers.read_value);

  // Read data with the acknowledge low
  always @(negedge reg_clk)
    if (reg_rst_sync_n === 1'b1 && reg_ack !== 1'b1 && reg_rdata !== 32'h0)
      $display("IDLE_DATA %0t reg_ack %b reg_rdata %h", $time, reg_ack, reg_rdata);

endmodule
