// Bitmap load stage: bank pair, row and half order of one 64-bit word
module probe_load
  import bsf_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic load_request,
  input  logic [LOAD_ADDR_WIDTH-1:0] load_address,
  input  logic [LOAD_DATA_WIDTH-1:0] load_data,

  output logic load_valid,
  output row_t load_row,
  output logic [BANKS-1:0] load_write,
  output logic [WORD_WIDTH-1:0] even_data,
  output logic [WORD_WIDTH-1:0] odd_data
);

  localparam int PAIR_WIDTH = BANK_WIDTH - 1;

  key_t low_key;
  key_t high_key;
  bank_t low_bank;
  bank_t high_bank;
  logic swap;
  logic [WORD_WIDTH-1:0] low_data;
  logic [WORD_WIDTH-1:0] high_data;
  logic [PAIR_WIDTH-1:0] pair;

  // Word halves
  // Bit i of the word is key {address, i}, so the halves are the keys with bit 5 clear and set.
  // The stage keeps the pair and the data in bank order, so a new mapping changes only the
  // logic in front of these registers.
  assign low_key = {load_address, 1'b0, {BIT_WIDTH{1'b0}}};
  assign high_key = {load_address, 1'b1, {BIT_WIDTH{1'b0}}};
  assign low_bank = bank_of(low_key);
  assign high_bank = bank_of(high_key);
  assign swap = low_bank[0];
  assign low_data = load_data[WORD_WIDTH-1:0];
  assign high_data = load_data[LOAD_DATA_WIDTH-1:WORD_WIDTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_request;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      load_row <= row_of(low_key);
      pair <= low_bank[BANK_WIDTH-1:1];
      even_data <= ({WORD_WIDTH{swap}} & high_data) | ({WORD_WIDTH{~swap}} & low_data);
      odd_data <= ({WORD_WIDTH{swap}} & low_data) | ({WORD_WIDTH{~swap}} & high_data);
    end
  end

  // Bank pair
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_write[b] = load_valid & (pair == PAIR_WIDTH'(b >> 1));
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset && load_request) begin
      assert (high_bank == (low_bank ^ bank_t'(1))) else $error("load halves not in one bank pair");
    end
  end

endmodule
