// Request FIFO with fall-through from the pin register
module probe_request_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 68,
  parameter int READY_MARGIN = 3,
  localparam int POINTER_WIDTH = $clog2(DEPTH),
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic reset,

  input  logic push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,

  output logic empty,
  output logic ready_next
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic write;
  logic read;
  logic [COUNT_WIDTH-1:0] count_next;

  // Head selection
  assign empty = count == '0;
  assign head_valid = push_valid | ~empty;
  assign head_data = empty ? push_data : entries[read_pointer];

  // A beat that enters the pick straight from the pin register skips the storage
  assign write = push_valid & ~(empty & pop);
  assign read = pop & ~empty;
  assign count_next = count + COUNT_WIDTH'(write) - COUNT_WIDTH'(read);

  // Ready for the next cycle
  // Ready stays high only while the beat in the pin register and the two beats that the sender
  // may still launch all find room.
  assign ready_next = (COUNT_WIDTH'(DEPTH) - count_next) >= COUNT_WIDTH'(READY_MARGIN);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= push_data;
    end
  end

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
      assert (!(write && count == COUNT_WIDTH'(DEPTH))) else $error("request FIFO overflow");
    end
  end

endmodule
