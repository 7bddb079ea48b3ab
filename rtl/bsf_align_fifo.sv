// Alignment FIFO for one dimension's result beats

module bsf_align_fifo (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       res_valid,
  input  logic [3:0] res_hits,
  output logic       res_ready,

  input  logic       pop,
  output logic       head_valid,
  output logic [3:0] head_hits
);

  localparam int DEPTH = 8;

  // Beats that can still arrive once res_ready is lowered: one each in our
  // ready register, the partition's sampled copy and its output register.
  localparam int READY_MARGIN = 3;

  logic [3:0] hits [DEPTH];
  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [3:0] count;
  logic [3:0] filled;

  // Room is counted before this edge's pop, which keeps the retire decision
  // off the res_ready path at the cost of one entry of slack.
  assign filled = count + 4'(res_valid);

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      res_ready <= 1'b0;
    end else begin
      if (res_valid)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
      if (res_valid && !pop)
        count <= count + 4'd1;
      else if (pop && !res_valid)
        count <= count - 4'd1;
      res_ready <= (filled <= 4'(DEPTH - READY_MARGIN));
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (res_valid)
      hits[write_index] <= res_hits;
  end

  assign head_valid = count != 4'd0;
  assign head_hits = hits[read_index];

endmodule
