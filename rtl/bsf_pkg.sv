// Sizes and bitmap mapping shared by the partition
package bsf_pkg;

  // Request and bitmap sizes
  localparam int KEY_WIDTH = 17;
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 2;
  localparam int BANKS = 16;
  localparam int BANK_WIDTH = 4;
  localparam int ROW_WIDTH = 8;
  localparam int BIT_WIDTH = 5;
  localparam int WORD_WIDTH = 32;
  localparam int LOAD_ADDR_WIDTH = 11;
  localparam int LOAD_DATA_WIDTH = 64;

  typedef logic [KEY_WIDTH-1:0] key_t;
  typedef logic [BANK_WIDTH-1:0] bank_t;
  typedef logic [ROW_WIDTH-1:0] row_t;
  typedef logic [BIT_WIDTH-1:0] bit_index_t;

  // Key fields
  /* verilator lint_off UNUSEDSIGNAL */
  // The lookup and the load path both take the bank from bank_of. The two halves of a load
  // word must land in a bank pair that differs only in bank bit 0, which probe_load checks.
  function automatic bank_t bank_of(key_t key);
    return key[8:5];
  endfunction

  function automatic row_t row_of(key_t key);
    return key[16:9];
  endfunction

  function automatic bit_index_t bit_of(key_t key);
    return key[4:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
