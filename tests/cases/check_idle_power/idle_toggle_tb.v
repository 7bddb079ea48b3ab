// Writes idle_toggle.vcd: a load window and an idle window with nearly the same input activity
// With +ports_only it writes idle_toggle_ports.vcd, which holds the ports of dut alone
`timescale 1ns/1ps

module idle_toggle_tb;

  reg clk = 1'b0;
  reg enable = 1'b0;
  reg [3:0] data_in = 4'b0;
  wire [3:0] data_out;
  wire parity;
  integer seed = 7;

  idle_toggle dut (.clk(clk), .enable(enable), .data_in(data_in), .data_out(data_out), .parity(parity));

  always #0.5 clk = ~clk;

  initial begin
    if ($test$plusargs("ports_only")) begin
      $dumpfile("idle_toggle_ports.vcd");
      $dumpvars(0, dut.clk, dut.enable, dut.data_in, dut.data_out, dut.parity);
    end else begin
      $dumpfile("idle_toggle.vcd");
      $dumpvars(0, dut);
    end
    repeat (20) @(negedge clk);
    enable = 1'b1;
    $display("FIGURE load_start_ns %0d", $time);
    repeat (100) begin
      @(negedge clk);
      data_in = $random(seed);
    end
    $display("FIGURE load_end_ns %0d", $time);
    enable = 1'b0;
    repeat (20) @(negedge clk);
    $display("FIGURE idle_start_ns %0d", $time);
    repeat (100) begin
      @(negedge clk);
      if ($random(seed) % 10 != 0)
        data_in = $random(seed);
    end
    $display("FIGURE idle_end_ns %0d", $time);
    $finish;
  end

endmodule
