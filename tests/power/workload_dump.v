// Activity of the design under test in the workload
module workload_dump;

  reg [1023:0] vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "workload.vcd";
    $dumpfile(vcd_file);
    $dumpvars(0, kirtle_bsf_tb.dut);
  end

endmodule
