// Top with the ports of kirtle_bsf whose key_ready register is never reset
module unreset_ready (
  input  logic core_clk, core_rst_n, reg_clk, reg_rst_n,
  input  logic key_valid, output logic key_ready, input logic [543:0] key_data,
  input  logic load_valid, output logic load_ready, input logic [2:0] load_dim, input logic [10:0] load_addr, input logic [63:0] load_data,
  output logic out_valid, input logic out_ready, output logic [3:0] out_mask, output logic [127:0] out_row_id,
  input  logic reg_req, output logic reg_ack, input logic reg_write, input logic [7:0] reg_addr, input logic [31:0] reg_wdata, output logic [31:0] reg_rdata,
  input  logic scan_en, test_mode, input logic [32:0] scan_in, output logic [32:0] scan_out
);

  always_ff @(posedge core_clk)
    key_ready <= key_ready | key_valid;

  assign load_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_mask = 4'b0;
  assign out_row_id = 128'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'b0;
  assign scan_out = 33'b0;

endmodule
