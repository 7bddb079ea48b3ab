// Address crossbar, bitmap banks and bit select. Each bank takes the row of the request that
// won it in the pick, from a pool slot or a lane of the new request stage, or the load stage's
// write when a load is in flight. The bit index and tag of a read travel beside the macro, and
// the addressed bit is picked from the word in the cycle after the read.
module probe_crossbar
  import bsf_pkg::*;
#(
  parameter int SOURCES = 20,
  parameter int TAG_WIDTH = 6,
  localparam int SOURCE_WIDTH = $clog2(SOURCES)
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic [BANKS-1:0] grant_valid,
  input  logic [BANKS-1:0][SOURCE_WIDTH-1:0] grant_source,
  input  logic [SOURCES-1:0][ROW_WIDTH-1:0] source_row,
  input  logic [SOURCES-1:0][BIT_WIDTH-1:0] source_bit,
  input  logic [SOURCES-1:0][TAG_WIDTH-1:0] source_tag,

  input  logic load_valid,
  input  row_t load_row,
  input  logic [BANKS-1:0] load_write,
  input  logic [WORD_WIDTH-1:0] even_data,
  input  logic [WORD_WIDTH-1:0] odd_data,

  output logic [BANKS-1:0] result_valid,
  output logic [BANKS-1:0][TAG_WIDTH-1:0] result_tag,
  output logic [BANKS-1:0] result_hit
);

  logic [BANKS-1:0] read_valid;
  logic [1:0][WORD_WIDTH-1:0] pair_data;

  assign pair_data = {odd_data, even_data};
  bit_index_t [BANKS-1:0] read_bit;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    row_t lookup_row;
    row_t address;
    logic select;
    logic [WORD_WIDTH-1:0] write_data;
    logic [WORD_WIDTH-1:0] read_data;

    // Address select
    assign lookup_row = source_row[grant_source[b]];
    assign address = load_valid ? load_row : lookup_row;
    assign select = grant_valid[b] | load_write[b];
    assign write_data = pair_data[b % 2];

    sram_bank u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .select(select),
      .write_enable(load_write[b]),
      .address(address),
      .write_data(write_data),
      .read_data(read_data)
    );

    // Read stage
    always_ff @(posedge clk) begin
      if (grant_valid[b]) begin
        read_bit[b] <= source_bit[grant_source[b]];
        result_tag[b] <= source_tag[grant_source[b]];
      end
    end

    // Bit select
    assign result_hit[b] = read_data[read_bit[b]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= grant_valid;
    end
  end

  assign result_valid = read_valid;

  // Checks
  // They start at the first reset, because gate-level runs begin from a random state.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(load_valid && grant_valid != '0)) else $error("load and lookup in one cycle");
    end
  end

endmodule
