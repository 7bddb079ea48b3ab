// Four-state model of the 256 x 32 SRAM macro
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [31:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0] memory [0:255];

  // An unknown enable corrupts the addressed word, and the output is unknown after any edge that is not a clean read.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0)
      memory[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : 32'bx;
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= 32'bx;
  end

endmodule
