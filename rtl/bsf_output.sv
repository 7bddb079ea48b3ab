// Output stage. The tracker's head group retires once every dimension enabled
// in its mask has a result beat at the head of its alignment FIFO. The rows that
// hit in all of those dimensions are packed into the low lanes in row order and
// written with their row IDs into a two-beat output queue; a group without a
// survivor retires without a beat. Retirement depends only on the queue's
// registered fill, so out_ready drives just the queue's fill and read pointer,
// and the ports are a mux of the two entries.

module bsf_output (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             group_valid,
  input  logic [31:0]      group_row,
  input  logic [7:0]       group_mask,
  input  logic [7:0]       result_valid,
  input  logic [7:0][3:0]  result_hits,
  output logic             retire,

  input  logic             out_ready,
  output logic             out_valid,
  output logic [3:0]       out_mask,
  output logic [127:0]     out_row_id
);

  logic [3:0]        survivors;
  logic [3:0][1:0]   row_lane;
  logic [3:0][31:0]  row_ids;
  logic [3:0][31:0]  lane_ids;
  logic [3:0]        lane_mask;
  logic [2:0]        survivor_count;
  logic              push;
  logic              pop;
  logic              full;
  logic              write_index;
  logic              read_index;
  logic [1:0][3:0]   entry_mask;
  logic [1:0][127:0] entry_row_id;

  // Row match
  always_comb begin
    survivors = 4'b1111;
    for (int d = 0; d < 8; d++) begin
      if (group_mask[d])
        survivors = survivors & result_hits[d];
    end
  end

  assign retire = group_valid && ((result_valid | ~group_mask) == 8'hff) && !full;
  assign push = retire && (survivors != 4'b0000);
  assign pop = out_valid && out_ready;

  // Compaction
  // Each surviving row moves to the lane given by the survivors below it.
  always_comb begin
    survivor_count = '0;
    for (int r = 0; r < 4; r++) begin
      row_lane[r] = survivor_count[1:0];
      survivor_count = survivor_count + 3'(survivors[r]);
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++)
      row_ids[r] = group_row + 32'(r);
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_ids[l] = '0;
      lane_mask[l] = survivor_count > 3'(l);
      for (int r = 0; r < 4; r++) begin
        if (survivors[r] && row_lane[r] == 2'(l))
          lane_ids[l] = lane_ids[l] | row_ids[r];
      end
    end
  end

  // Queue fill
  // out_valid marks one beat or more and full marks two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full <= 1'b0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      if (push && !pop) begin
        out_valid <= 1'b1;
        full <= out_valid;
      end else if (pop && !push) begin
        out_valid <= full;
        full <= 1'b0;
      end
      if (push)
        write_index <= !write_index;
      if (pop)
        read_index <= !read_index;
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_mask[write_index] <= lane_mask;
      entry_row_id[write_index] <= lane_ids;
    end
  end

  assign out_mask = out_valid ? entry_mask[read_index] : 4'd0;
  assign out_row_id = out_valid ? entry_row_id[read_index] : 128'd0;

endmodule
