// Arbiter between lookups and bitmap loads. One state machine drives key_ready
// and load_ready, which are never high together: a load that is seen stops new
// groups, waits until the groups in flight have drained, and is then taken,
// and groups resume once the last word has reached its SRAM. load_valid is
// registered at the port before the state machine sees it, and the load word
// is captured every cycle into the register that drives the load bus.

module bsf_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        skid_room,
  input  logic        in_flight,
  input  logic [7:0]  dim_busy,
  output logic        key_ready,
  output logic        waking,
  output logic        loading,

  input  logic        load_valid,
  output logic        load_ready,
  input  logic [2:0]  load_dim,
  input  logic [10:0] load_addr,
  input  logic [63:0] load_data,

  output logic [7:0]  ld_valid,
  output logic [10:0] ld_addr,
  output logic [63:0] ld_data
);

  typedef enum logic [2:0] {
    WAKE,
    KEYS,
    DRAIN,
    LOAD,
    SETTLE
  } state_t;

  // The partitions leave reset two cycles after us (our rst_n register and
  // their pin register). Eight cycles leave six more for stages inside the
  // partition and still take a load by the 15th edge after core_rst_n rises.
  localparam int WAKE_CYCLES = 8;

  // The last word can be taken on the edge at which load_ready falls, and it
  // is written on the third edge after that (our load register, the
  // partition's pin register, its load stage). Four cycles after load_ready
  // falls cover that, and a partition that still holds a word by then shows
  // busy and holds us here.
  localparam int SETTLE_CYCLES = 4;

  state_t     state;
  state_t     state_next;
  logic [2:0] count;
  logic [7:0] busy_sampled;
  logic       idle;
  logic       load_seen;
  logic       word_valid;
  logic [2:0] word_dim;

  assign idle = !in_flight && (busy_sampled == 8'h00);

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      // WAKE always ends in KEYS, so a group offered with a load after a
      // reset is taken first: KEYS moves on to DRAIN at once if a load is
      // seen, with key_ready high for that one cycle.
      WAKE: begin
        if (count == 3'(WAKE_CYCLES - 1))
          state_next = KEYS;
      end
      KEYS: begin
        if (load_seen)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (idle)
          state_next = LOAD;
      end
      LOAD: begin
        if (!load_seen)
          state_next = SETTLE;
      end
      SETTLE: begin
        if (count >= 3'(SETTLE_CYCLES - 1) && idle) begin
          if (load_seen)
            state_next = DRAIN;
          else
            state_next = KEYS;
        end
      end
      default: begin
        state_next = WAKE;
      end
    endcase
  end

  // State and readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAKE;
      count <= '0;
      key_ready <= 1'b0;
      load_ready <= 1'b0;
      busy_sampled <= '0;
    end else begin
      state <= state_next;
      if (state_next != state)
        count <= '0;
      else if (count != 3'd7)
        count <= count + 3'd1;
      key_ready <= (state_next == KEYS) && skid_room;
      load_ready <= state_next == LOAD;
      busy_sampled <= dim_busy;
    end
  end

  assign waking = state == WAKE;
  assign loading = (state == DRAIN) || (state == LOAD) || (state == SETTLE);

  // Load port registers
  // The word is captured without an enable, so load_valid drives only
  // load_seen and word_valid, and a word taken sits here while word_valid
  // is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      load_seen <= load_valid;
      word_valid <= load_valid && load_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_dim <= load_dim;
    ld_addr <= load_addr;
    ld_data <= load_data;
  end

  // Load decode
  always_comb begin
    for (int d = 0; d < 8; d++)
      ld_valid[d] = word_valid && (word_dim == 3'(d));
  end

endmodule
