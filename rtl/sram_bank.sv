// One 256 x 32 bitmap bank with its own clock gate
module sram_bank
  import bsf_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic select,
  input  logic write_enable,
  input  row_t address,
  input  logic [WORD_WIDTH-1:0] write_data,
  output logic [WORD_WIDTH-1:0] read_data
);

  logic bank_clk;

  // The macro's Liberty charges energy on every clock edge, so it sees only the edges it uses
  clock_gate u_gate (
    .clk(clk),
    .enable(select),
    .test_enable(test_enable),
    .gated_clk(bank_clk)
  );

  fakeram7_256x32 u_ram (
    .clk(bank_clk),
    .ce_in(select),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
