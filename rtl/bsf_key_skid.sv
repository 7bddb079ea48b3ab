// Two-group skid at the key input. Each accepted group is stored with its first
// row ID and enable mask, and the head register drives the key bus to the
// partition pins directly. The head leaves when every dimension in its mask has
// a sampled req_ready and the tracker has room, and the spill entry lets
// key_ready be a register without losing a cycle. The entries load on
// registered state alone and only the two valid flags see key_valid, so the
// key input port never drives a wide enable.

module bsf_key_skid (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  input  logic         key_ready,
  input  logic [543:0] key_data,
  input  logic [31:0]  row_next,
  input  logic [7:0]   dim_enable,

  input  logic [7:0]   req_ready,
  input  logic         tracker_full,

  output logic         head_valid,
  output logic [543:0] head_keys,
  output logic [31:0]  head_row,
  output logic [7:0]   head_mask,
  output logic         leave,
  output logic         room
);

  logic         spill_valid;
  logic [543:0] spill_keys;
  logic [31:0]  spill_row;
  logic [7:0]   spill_mask;
  logic [7:0]   ready_sampled;
  logic         accept;
  logic         head_load;
  logic         spill_valid_next;

  // Sampled partition readies
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_sampled <= '0;
    else
      ready_sampled <= req_ready;
  end

  // Departure and arrival
  assign leave = head_valid && ((ready_sampled | ~head_mask) == 8'hff) && !tracker_full;
  assign accept = key_valid && key_ready;
  assign head_load = !head_valid || leave;

  // key_ready is only raised while the spill entry will be free, so a group is
  // never accepted while the spill entry is occupied.
  assign spill_valid_next = spill_valid ? !leave : (accept && !head_load);
  assign room = !spill_valid_next;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= spill_valid || accept;
      spill_valid <= spill_valid_next;
    end
  end

  // Head entry
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spill_valid) begin
        head_keys <= spill_keys;
        head_row <= spill_row;
        head_mask <= spill_mask;
      end else begin
        head_keys <= key_data;
        head_row <= row_next;
        head_mask <= dim_enable;
      end
    end
  end

  // Spill entry
  // It follows the port while empty, so a group accepted into it is already held.
  always_ff @(posedge clk) begin
    if (!spill_valid) begin
      spill_keys <= key_data;
      spill_row <= row_next;
      spill_mask <= dim_enable;
    end
  end

endmodule
