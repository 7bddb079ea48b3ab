// In-order completion buffer and result output register. Each entering group takes the slot at
// the tail, and every bank writes its hit bit and a done bit straight into the slot and lane
// named by the read's tag. The head slot leaves through the output register once all its lanes
// are done and the sampled ready allows, so results leave in group order whatever the replay
// order was.
module probe_completion
  import bsf_pkg::*;
#(
  parameter int COMPLETION_DEPTH = 16,
  localparam int GROUP_WIDTH = $clog2(COMPLETION_DEPTH),
  localparam int TAG_WIDTH = GROUP_WIDTH + LANE_WIDTH,
  localparam int COUNT_WIDTH = $clog2(COMPLETION_DEPTH + 1)
) (
  input  logic clk,
  input  logic port_clk,
  input  logic reset,

  input  logic allocate,
  output logic free,
  output logic empty,
  output logic [GROUP_WIDTH-1:0] tail,

  input  logic [BANKS-1:0] result_valid,
  input  logic [BANKS-1:0][TAG_WIDTH-1:0] result_tag,
  input  logic [BANKS-1:0] result_hit,

  input  logic result_ready,
  output logic res_valid,
  output logic [LANES-1:0] res_hits
);

  logic [COMPLETION_DEPTH-1:0][LANES-1:0] done;
  logic [COMPLETION_DEPTH-1:0][LANES-1:0] hits;
  logic [GROUP_WIDTH-1:0] head;
  logic [COUNT_WIDTH-1:0] count;
  logic retire;

  assign free = count != COUNT_WIDTH'(COMPLETION_DEPTH);
  assign empty = count == '0;

  // Result writes
  logic [COMPLETION_DEPTH-1:0][LANES-1:0] written;
  logic [COMPLETION_DEPTH-1:0][LANES-1:0] written_hit;

  for (genvar s = 0; s < COMPLETION_DEPTH; s++) begin : g_slot
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [BANKS-1:0] match;

      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign match[b] = result_valid[b] & (result_tag[b] == TAG_WIDTH'(s * LANES + l));
      end
      assign written[s][l] = |match;
      assign written_hit[s][l] = |(match & result_hit);
    end
  end

  // Retire
  assign retire = (&done[head]) & result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < COMPLETION_DEPTH; s++) begin
        done[s] <= (done[s] | written[s]) & ~{LANES{retire && head == GROUP_WIDTH'(s)}};
      end
      if (retire) begin
        head <= (head == GROUP_WIDTH'(COMPLETION_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (allocate) begin
        tail <= (tail == GROUP_WIDTH'(COMPLETION_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_WIDTH'(allocate) - COUNT_WIDTH'(retire);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < COMPLETION_DEPTH; s++) begin
      hits[s] <= (hits[s] & ~written[s]) | (written_hit[s] & written[s]);
    end
  end

  // Output register
  always_ff @(posedge port_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_hits <= '0;
    end else begin
      res_valid <= retire;
      res_hits <= {LANES{retire}} & hits[head];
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
      assert (!(allocate && !free)) else $error("completion buffer overflow");
      for (int s = 0; s < COMPLETION_DEPTH; s++) begin
        assert ((done[s] & written[s]) == '0) else $error("completion slot %0d lane written twice", s);
      end
    end
  end

endmodule
