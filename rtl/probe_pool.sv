// Per-bank pick and replay pool. Each cycle every bank grants its oldest request, with pool
// entries older than the entering group and the group's lanes ordered by index, so a pool entry
// never loses to a new request. Granted slots are freed at once, and losing lanes are parked in
// four slots reserved from the free vector at the start of the cycle. The crossbar works from
// the registered grant and reads a granted slot in the next cycle, before it can be rewritten.
module probe_pool
  import bsf_pkg::*;
#(
  parameter int POOL_DEPTH = 16,
  parameter int GROUP_WIDTH = 4,
  localparam int SOURCES = POOL_DEPTH + LANES,
  localparam int SOURCE_WIDTH = $clog2(SOURCES),
  localparam int TAG_WIDTH = GROUP_WIDTH + LANE_WIDTH
) (
  input  logic clk,
  input  logic reset,

  input  logic head_valid,
  input  logic [LANES-1:0][KEY_WIDTH-1:0] head_keys,
  input  logic completion_free,
  input  logic [GROUP_WIDTH-1:0] completion_slot,
  output logic enter,
  output logic [2:0] replay_count,

  output logic [BANKS-1:0] grant_valid,
  output logic [BANKS-1:0][SOURCE_WIDTH-1:0] grant_source,
  output logic [SOURCES-1:0][ROW_WIDTH-1:0] source_row,
  output logic [SOURCES-1:0][BIT_WIDTH-1:0] source_bit,
  output logic [SOURCES-1:0][TAG_WIDTH-1:0] source_tag
);

  localparam int PREFIX_LEVELS = $clog2(POOL_DEPTH);

  // Pool state
  // ahead[i] marks the slots that hold slot i's bank and are older than slot i. Bits of
  // invalid slots are never used, so the vectors need no reset.
  logic [POOL_DEPTH-1:0] valid;
  logic [POOL_DEPTH-1:0][POOL_DEPTH-1:0] ahead;
  logic [BANKS-1:0] bank_held;
  bank_t [POOL_DEPTH-1:0] slot_bank;
  row_t [POOL_DEPTH-1:0] slot_row;
  bit_index_t [POOL_DEPTH-1:0] slot_bit;
  logic [POOL_DEPTH-1:0][TAG_WIDTH-1:0] slot_tag;

  // New request stage
  row_t [LANES-1:0] new_row;
  bit_index_t [LANES-1:0] new_bit;
  logic [GROUP_WIDTH-1:0] new_group;

  // Pool pick
  logic [POOL_DEPTH-1:0] blocked;
  logic [POOL_DEPTH-1:0] grant;
  logic [BANKS-1:0][POOL_DEPTH-1:0] bank_slots;

  for (genvar i = 0; i < POOL_DEPTH; i++) begin : g_pick
    assign blocked[i] = |(valid & ahead[i]);
    assign grant[i] = valid[i] & ~blocked[i];
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_slots[b][i] = slot_bank[i] == bank_t'(b);
    end
  end

  // Reserved slots
  // Lane l reserves the free slot that has exactly l free slots below it. The counts come
  // from a log-depth prefix over thermometer codes saturated at four, because a ripple across
  // the pool does not fit in the cycle beside the pick.
  logic [POOL_DEPTH-1:0] free;
  logic [POOL_DEPTH-1:0][LANES:1] free_upto;
  logic [POOL_DEPTH-1:0][LANES:1] free_below;
  logic [POOL_DEPTH-1:0][LANES-1:0] reserved;
  logic [LANES-1:0][POOL_DEPTH-1:0] lane_slots;
  logic four_free;

  function automatic logic [LANES:1] add_counts(logic [LANES:1] lower, logic [LANES:1] upper);
    logic [LANES:1] sum;
    for (int k = 1; k <= LANES; k++) begin
      sum[k] = lower[k] | upper[k];
      for (int a = 1; a < k; a++) begin
        sum[k] = sum[k] | (lower[a] & upper[k-a]);
      end
    end
    return sum;
  endfunction

  function automatic logic [POOL_DEPTH-1:0][LANES:1] count_free(logic [POOL_DEPTH-1:0] slots);
    logic [POOL_DEPTH-1:0][LANES:1] span;
    logic [POOL_DEPTH-1:0][LANES:1] wider;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      span[i] = LANES'(slots[i]);
    end
    for (int s = 0; s < PREFIX_LEVELS; s++) begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        wider[i] = span[i];
        if (i >= (1 << s)) begin
          wider[i] = add_counts(span[i - (1 << s)], span[i]);
        end
      end
      span = wider;
    end
    return span;
  endfunction

  assign free = ~valid;
  assign free_upto = count_free(free);
  assign free_below = {free_upto[POOL_DEPTH-2:0], LANES'(0)};
  assign four_free = free_upto[POOL_DEPTH-1][LANES];

  for (genvar i = 0; i < POOL_DEPTH; i++) begin : g_reserve
    logic [LANES:0] at_least;

    assign at_least = {free_below[i], 1'b1};
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign reserved[i][l] = free[i] & at_least[l] & ~at_least[l+1];
      assign lane_slots[l][i] = reserved[i][l];
    end
  end

  // Entering group
  bank_t [LANES-1:0] lane_bank;
  logic [LANES-1:0][LANES-1:0] lane_same;
  logic [LANES-1:0][LANES-1:0] lane_older_same;
  logic [BANKS-1:0][LANES-1:0] bank_lanes;
  logic [LANES-1:0] lane_held;
  logic [LANES-1:0] lane_conflict;
  logic [LANES-1:0] lane_win;
  logic [LANES-1:0] lane_lose;

  assign enter = head_valid & completion_free & four_free;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_bank[l] = bank_of(head_keys[l]);
    for (genvar m = 0; m < LANES; m++) begin : g_other
      assign lane_same[l][m] = lane_bank[l] == lane_bank[m];
      assign lane_older_same[l][m] = (m < l) & lane_same[l][m];
    end
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_lanes[b][l] = lane_bank[l] == bank_t'(b);
    end
    assign lane_held[l] = |(bank_held & (BANKS'(1) << lane_bank[l]));
    assign lane_conflict[l] = |lane_older_same[l];
    assign lane_win[l] = enter & ~lane_held[l] & ~lane_conflict[l];
    assign lane_lose[l] = enter & (lane_held[l] | lane_conflict[l]);
  end

  always_comb begin
    replay_count = '0;
    for (int l = 0; l < LANES; l++) begin
      replay_count = replay_count + 3'(lane_lose[l]);
    end
  end

  // Pool writes
  // Every reserved slot of an entering group is loaded with its lane's request and a new age
  // vector, and only the slots of losing lanes become valid. A reserved slot is free, so this
  // keeps the wide writes off the pick path.
  logic [POOL_DEPTH-1:0] write;
  logic [POOL_DEPTH-1:0] load;
  logic [POOL_DEPTH-1:0][KEY_WIDTH-1:0] load_key;
  logic [POOL_DEPTH-1:0][LANE_WIDTH-1:0] load_lane;

  for (genvar i = 0; i < POOL_DEPTH; i++) begin : g_write
    logic [LANES-1:0] lanes;
    key_t key;
    logic [LANE_WIDTH-1:0] lane;

    assign lanes = reserved[i];
    assign write[i] = |(lanes & lane_lose);
    assign load[i] = enter & (|lanes);

    always_comb begin
      key = '0;
      lane = '0;
      for (int l = 0; l < LANES; l++) begin
        key = key | ({KEY_WIDTH{lanes[l]}} & head_keys[l]);
        lane = lane | ({LANE_WIDTH{lanes[l]}} & LANE_WIDTH'(l));
      end
    end

    assign load_key[i] = key;
    assign load_lane[i] = lane;
  end

  // Age update
  // lane_ahead[l] holds the slots that a request parked from lane l queues behind: held slots
  // of its bank and slots loaded from lower lanes of the same bank.
  logic [LANES-1:0][POOL_DEPTH-1:0] lane_ahead;
  logic [POOL_DEPTH-1:0][POOL_DEPTH-1:0] ahead_next;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    for (genvar j = 0; j < POOL_DEPTH; j++) begin : g_slot
      assign lane_ahead[l][j] = load[j] ? |(reserved[j] & lane_older_same[l]) : (slot_bank[j] == lane_bank[l]);
    end
  end

  for (genvar i = 0; i < POOL_DEPTH; i++) begin : g_age
    logic [LANES-1:0] lanes;
    logic [POOL_DEPTH-1:0] kept;
    logic [POOL_DEPTH-1:0] loaded;

    assign lanes = reserved[i];
    assign kept = ahead[i] & ~load;

    always_comb begin
      loaded = '0;
      for (int l = 0; l < LANES; l++) begin
        loaded = loaded | ({POOL_DEPTH{lanes[l]}} & lane_ahead[l]);
      end
    end

    assign ahead_next[i] = load[i] ? loaded : kept;
  end

  // Grant per bank
  logic [BANKS-1:0][SOURCES-1:0] bank_grant;
  logic [BANKS-1:0] bank_held_next;
  logic [BANKS-1:0] grant_valid_next;
  logic [BANKS-1:0][SOURCE_WIDTH-1:0] grant_source_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    logic [SOURCES-1:0] requests;
    logic [SOURCE_WIDTH-1:0] source;

    assign requests = {lane_win & bank_lanes[b], grant & bank_slots[b]};
    assign bank_grant[b] = requests;
    assign grant_valid_next[b] = |requests;
    assign bank_held_next[b] = |(valid & blocked & bank_slots[b]) | |(lane_lose & bank_lanes[b]);

    always_comb begin
      source = '0;
      for (int k = 0; k < SOURCES; k++) begin
        source = source | ({SOURCE_WIDTH{requests[k]}} & SOURCE_WIDTH'(k));
      end
    end

    assign grant_source_next[b] = source;
  end

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      bank_held <= '0;
      grant_valid <= '0;
    end else begin
      valid <= (valid & blocked) | write;
      bank_held <= bank_held_next;
      grant_valid <= grant_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    grant_source <= grant_source_next;
    if (enter) begin
      ahead <= ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (load[i]) begin
        slot_bank[i] <= bank_of(load_key[i]);
        slot_row[i] <= row_of(load_key[i]);
        slot_bit[i] <= bit_of(load_key[i]);
        slot_tag[i] <= {completion_slot, load_lane[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      for (int l = 0; l < LANES; l++) begin
        new_row[l] <= row_of(head_keys[l]);
        new_bit[l] <= bit_of(head_keys[l]);
      end
      new_group <= completion_slot;
    end
  end

  // Crossbar sources
  always_comb begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      source_row[i] = slot_row[i];
      source_bit[i] = slot_bit[i];
      source_tag[i] = slot_tag[i];
    end
    for (int l = 0; l < LANES; l++) begin
      source_row[POOL_DEPTH+l] = new_row[l];
      source_bit[POOL_DEPTH+l] = new_bit[l];
      source_tag[POOL_DEPTH+l] = {new_group, LANE_WIDTH'(l)};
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
      assert ((write & valid) == '0) else $error("pool slot written while valid");
      for (int l = 0; l < LANES; l++) begin
        assert (!lane_lose[l] || lane_slots[l] != '0) else $error("pool overflow on lane %0d", l);
      end
      for (int b = 0; b < BANKS; b++) begin
        assert ((bank_grant[b] & (bank_grant[b] - 1'b1)) == '0) else $error("bank %0d granted twice", b);
      end
    end
  end

endmodule
