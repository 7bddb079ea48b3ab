// Group tracker: first row ID and enable mask of every group in flight

module bsf_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_row,
  input  logic [7:0]  push_mask,
  input  logic        pop,

  output logic        head_valid,
  output logic        full,
  output logic [31:0] head_row,
  output logic [7:0]  head_mask
);

  // About twice the latency in groups, so the skid only waits here when a
  // partition falls well behind the others.
  localparam int DEPTH = 16;

  logic [31:0] rows [DEPTH];
  logic [7:0]  masks [DEPTH];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  count;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push)
        write_index <= write_index + 4'd1;
      if (pop)
        read_index <= read_index + 4'd1;
      if (push && !pop)
        count <= count + 5'd1;
      else if (pop && !push)
        count <= count - 5'd1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      rows[write_index] <= push_row;
      masks[write_index] <= push_mask;
    end
  end

  assign head_valid = count != 5'd0;
  assign full = count == 5'(DEPTH);
  assign head_row = rows[read_index];
  assign head_mask = masks[read_index];

endmodule
