`timescale 1ns/1ps

module kirtle_bsf_tb;

  localparam int DIMS = 8;
  localparam int ROWS = 4;
  localparam int WORDS = 2048;
  localparam int REGION_ROWS = 9;
  localparam int REGION_WORDS = REGION_ROWS * 8;
  localparam int LATENCY_LIMIT = 11;
  localparam int CONFLICT_LATENCY_LIMIT = 64;
  localparam int MIXED_BURSTS = 400;
  localparam int LATE_GROUPS = 64;
  // Pool depth of the plan
  localparam int POOL_ENTRIES = 16;
  localparam int POOL_SETTLED = 10;
  localparam int LOST_LOAD_CYCLES = 8;
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int FIRST_TRANSFER_CYCLES = 16;
  localparam int MAX_ERRORS = 20;
  localparam real REG_HALF_PERIOD = 5.0;
  localparam real REG_DRIVE = 1.0;
  localparam real WATCHDOG_NS = 250000.0;
  // Core reset offsets over a register access, from the rise of reg_req, in 0.5 ns steps
  localparam int RESET_OFFSET_STEPS = 161;
  localparam real RESET_OFFSET_STEP_NS = 0.5;
  // Core reset lengths over a register access: ten cycles, and the shortest allowed
  localparam int ACCESS_RESET_CYCLES [2] = '{10, 3};
  // Core reset falls over a ROW_BASE write, before the reg_clk edge that takes the acknowledge
  // of the same write without a reset, in 0.5 ns steps from 25 ns to 5 ns before it
  localparam int BASE_RESET_STEPS = 41;
  localparam real BASE_RESET_FIRST_NS = 25.0;

  localparam logic [7:0] ADDR_DIM_ENABLE = 8'h00;
  localparam logic [7:0] ADDR_ROW_BASE = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ROWS_IN = 8'h10;
  localparam logic [7:0] ADDR_ROWS_OUT = 8'h14;
  localparam logic [7:0] ADDR_GROUPS_IN = 8'h18;
  localparam logic [7:0] ADDR_REPLAYS = 8'h20;

  typedef logic [3:0][7:0][16:0] keys_t;

  typedef struct packed {
    logic [3:0] mask;
    logic [3:0][31:0] ids;
  } beat_t;

  typedef struct {
    logic [3:0][7:0] bits;
    logic [3:0][7:0] unknown;
    real time_ns;
    longint edge_number;
    bit measure;
    bit hot;
  } group_t;

  typedef struct {
    logic [7:0] addr;
    logic [31:0] data;
    real request_ns;
    real close_ns;
    bit closed;
    bit optional;
  } write_t;

  typedef struct {
    logic [2:0] dim;
    logic [10:0] addr;
    logic [63:0] data;
  } load_t;

  typedef struct {
    keys_t keys;
    bit measure;
  } queued_group_t;

  typedef struct {
    longint edge_number;
    int dim;
    int word;
  } load_record_t;

  typedef enum int {KEYS_OFF, KEYS_UNIFORM, KEYS_HOT, KEYS_EDGE, KEYS_PAIR, KEYS_SPREAD, KEYS_SINGLE} key_kind_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_AFTER_VALID} ready_mode_t;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic key_valid = 1'b0;
  wire key_ready;
  keys_t key_data = '0;
  logic load_valid = 1'b0;
  wire load_ready;
  logic [2:0] load_dim = '0;
  logic [10:0] load_addr = '0;
  logic [63:0] load_data = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [3:0] out_mask;
  wire [127:0] out_row_id;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [32:0] scan_in = '0;
  wire [32:0] scan_out;

  kirtle_bsf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_dim   (load_dim),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_mask   (out_mask),
    .out_row_id (out_row_id),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  real core_period = 0.889;
  real drive_delay = 0.1;
  longint cycle = 0;
  real last_reg_edge_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.889;
    drive_delay = core_period / 8.0;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // The register clock starts off the core grid and drifts against it.
  initial begin
    #2.345;
    forever begin
      #(REG_HALF_PERIOD) reg_clk = 1'b1;
      #(REG_HALF_PERIOD) reg_clk = 1'b0;
    end
  end

  real last_core_edge_ns = 0.0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_core_edge_ns = $realtime;
  end

  logic core_low_at_reg_edge = 1'b0;

  always @(posedge reg_clk) begin
    last_reg_edge_ns = $realtime;
    core_low_at_reg_edge = !core_rst_n;
  end

  // Messages
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fatal("watchdog expired");
  end

  // Bitmaps, random numbers and key choice live in a class, so that Verilator compiles them once instead of inlining them at every call.
  class model;
    static logic [63:0] words [DIMS][WORDS];
    static bit known [DIMS][WORDS];
    static int region [DIMS][REGION_WORDS];
    static int hot_bank [DIMS];
    static int focus_word [DIMS];
    static logic [7:0] single_dims;
    static int spread_offset;
    static logic [31:0] random_state;

    static function void fatal(string message);
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    static function void clear(int seed);
      random_state = 32'h9e37_79b9 * seed + 32'h2545_f491;
      single_dims = '0;
      spread_offset = 0;
      for (int d = 0; d < DIMS; d++) begin
        hot_bank[d] = d;
        focus_word[d] = -1;
        for (int w = 0; w < WORDS; w++) begin
          words[d][w] = '0;
          known[d][w] = 1'b0;
        end
      end
    endfunction

    // Random numbers
    static function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    static function int random_between(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    // About seven bits in eight are set.
    static function logic [63:0] dense_word();
      return ~(random64() & random64() & random64());
    endfunction

    // Bitmap region of each dimension
    // A base row and the eight rows one address bit away from it, so that a row address bit lost anywhere makes two loaded rows meet.
    static function void choose_region();
      int base;
      int row;
      for (int d = 0; d < DIMS; d++) begin
        base = random_below(256);
        for (int r = 0; r < REGION_ROWS; r++) begin
          row = r == 0 ? base : base ^ (1 << (r - 1));
          for (int w = 0; w < 8; w++) region[d][r * 8 + w] = row * 8 + w;
        end
      end
    endfunction

    static function int region_word(int dim);
      return region[dim][random_below(REGION_WORDS)];
    endfunction

    static function bit key_bit(int dim, logic [16:0] key);
      return words[dim][key[16:6]][key[5:0]];
    endfunction

    static function bit key_known(int dim, logic [16:0] key);
      return known[dim][key[16:6]];
    endfunction

    // Keys
    static function logic [16:0] key_of(int word, int bit_index);
      logic [10:0] word_bits;
      logic [5:0] bit_bits;
      word_bits = word[10:0];
      bit_bits = bit_index[5:0];
      return {word_bits, bit_bits};
    endfunction

    static function logic [16:0] uniform_key(int dim);
      int word;
      for (int attempt = 0; attempt < 256; attempt++) begin
        word = region_word(dim);
        if (known[dim][word]) return key_of(word, random_below(64));
      end
      fatal($sformatf("no loaded word in dimension %0d", dim));
      return '0;
    endfunction

    static function logic [16:0] bank_key(int dim, int bank);
      int word;
      for (int attempt = 0; attempt < 256; attempt++) begin
        word = region[dim][random_below(REGION_ROWS) * 8 + bank / 2];
        if (known[dim][word]) return key_of(word, (bank % 2) * 32 + random_below(32));
      end
      fatal($sformatf("no loaded word for bank %0d of dimension %0d", bank, dim));
      return '0;
    endfunction

    static function logic [16:0] valued_key(int dim, bit value, int bank);
      logic [16:0] key;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        key = bank < 0 ? uniform_key(dim) : bank_key(dim, bank);
        if (key_bit(dim, key) == value) return key;
      end
      fatal($sformatf("no key with bit %0d in dimension %0d", value, dim));
      return '0;
    endfunction

    static function logic [16:0] wild_key(int bank);
      logic [16:0] key;
      logic [3:0] bank_bits;
      key = 17'(random32());
      bank_bits = bank[3:0];
      key[8:5] = bank_bits;
      return key;
    endfunction

    // Groups
    // While a register write may land, every group gets a row that passes in every dimension, so that the old and the new value both give a beat and the beat shows which one the group used.
    // A row of KEYS_EDGE fails in one dimension or in none, so that a single wrong bit shows.
    static function keys_t make_group(key_kind_t kind, bit write_open, output bit measure);
      keys_t keys;
      int flip;
      int failing;
      flip = 1 << random_below(4);
      for (int r = 0; r < ROWS; r++) begin
        failing = random_below(DIMS + 4);
        for (int d = 0; d < DIMS; d++) begin
          case (kind)
            KEYS_HOT: keys[r][d] = bank_key(d, hot_bank[d]);
            KEYS_EDGE: keys[r][d] = valued_key(d, d != failing, hot_bank[d]);
            KEYS_PAIR: keys[r][d] = bank_key(d, random_below(2) == 0 ? hot_bank[d] : hot_bank[d] ^ flip);
            KEYS_SPREAD: keys[r][d] = valued_key(d, 1'b1, (spread_offset + 4 * r + d) % 16);
            KEYS_SINGLE: begin
              if (single_dims[d]) keys[r][d] = valued_key(d, random32() & 1, (spread_offset + 4 * r + d) % 16);
              else keys[r][d] = wild_key(7);
            end
            default: keys[r][d] = uniform_key(d);
          endcase
          if (focus_word[d] >= 0 && known[d][focus_word[d]] && (random32() & 1))
            keys[r][d] = key_of(focus_word[d], random_below(64));
        end
      end
      spread_offset++;
      measure = kind == KEYS_SPREAD;
      if (write_open) begin
        for (int d = 0; d < DIMS; d++) keys[0][d] = valued_key(d, 1'b1, -1);
      end
      return keys;
    endfunction

    // Each key of a dimension in one of three banks, two of them one bank bit apart
    static function keys_t mixed_group();
      keys_t keys;
      int banks [3];
      for (int d = 0; d < DIMS; d++) begin
        banks[0] = random_below(16);
        banks[1] = banks[0] ^ (1 << random_below(4));
        banks[2] = random_below(16);
        for (int r = 0; r < ROWS; r++) keys[r][d] = bank_key(d, banks[random_below(3)]);
      end
      return keys;
    endfunction

    // Every key of a dimension in its crowded bank
    static function keys_t crowd_group(int crowded [DIMS]);
      keys_t keys;
      for (int r = 0; r < ROWS; r++) begin
        for (int d = 0; d < DIMS; d++) keys[r][d] = bank_key(d, crowded[d]);
      end
      return keys;
    endfunction

    // The late row waits in the crowded bank while the other rows take idle banks. It fails in
    // one dimension or in none, so that a single wrong bit shows.
    static function keys_t late_group(int crowded [DIMS], int idle [DIMS][3], int late);
      keys_t keys;
      int failing;
      int other;
      failing = random_below(DIMS + 1);
      for (int d = 0; d < DIMS; d++) begin
        other = 0;
        for (int r = 0; r < ROWS; r++) begin
          if (r == late) keys[r][d] = valued_key(d, d != failing, crowded[d]);
          else keys[r][d] = bank_key(d, idle[d][other++]);
        end
      end
      return keys;
    endfunction

    static function bit group_safe(keys_t keys);
      for (int d = 0; d < DIMS; d++) begin
        if (!key_known(d, keys[0][d]) || !key_bit(d, keys[0][d])) return 1'b0;
      end
      return 1'b1;
    endfunction

    static function keys_t passing_group();
      keys_t keys;
      for (int r = 0; r < ROWS; r++) begin
        for (int d = 0; d < DIMS; d++) keys[r][d] = valued_key(d, 1'b1, -1);
      end
      return keys;
    endfunction

    // Four bits of a word, one row each, with the other dimensions passing.
    static function keys_t probe_group(int dim, int word, int part);
      keys_t keys;
      for (int r = 0; r < ROWS; r++) begin
        for (int d = 0; d < DIMS; d++) keys[r][d] = d == dim ? key_of(word, part * 4 + r) : valued_key(d, 1'b1, -1);
      end
      return keys;
    endfunction
  endclass

  // Scoreboard state
  load_record_t load_log [$];
  group_t pending [$];
  write_t writes [$];
  int write_head = 0;
  bit write_prepare = 1'b0;
  logic [7:0] model_enable = '0;
  logic [31:0] model_row_next = '0;
  logic [7:0] host_enable = '0;
  int unsigned groups_in = 0;
  int unsigned rows_out = 0;
  int unsigned loads_accepted = 0;
  int max_latency = 0;
  int measured_groups = 0;
  longint ready_low_edge = 0;
  bit hot_window = 1'b0;
  int hot_latency = 0;
  int hot_groups = 0;
  longint last_key_edge = 0;
  longint last_load_edge = 0;
  longint load_edges [$];
  longint key_edges [$];

  // Core reset tracking
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  real fall_ns = 0.0;
  bit core_judged = 1'b0;

  // Transfers seen
  bit key_fire = 1'b0;
  bit load_fire = 1'b0;
  bit out_fire = 1'b0;
  bit key_measure = 1'b0;
  bit key_safe = 1'b0;
  int quiet_cycles = 0;
  bit drain_settle = 1'b0;

  // Key choice
  key_kind_t key_kind = KEYS_OFF;
  int key_gap_percent = 0;

  function automatic bit write_open();
    return write_prepare || write_head < writes.size();
  endfunction

  // Row-ID watch: while it is on, beats are not compared with the model. Every row must
  // survive, each beat retires one group, and no row ID may come out twice.
  bit ids_watch = 1'b0;
  bit ids_seen [logic [31:0]];

  function automatic void watch_ids(beat_t actual);
    if (pending.size() == 0) begin
      fail($sformatf("beat with no group in flight: %s", beat_text(actual)));
      return;
    end
    void'(pending.pop_front());
    if (actual.mask != 4'b1111) fail($sformatf("a beat with DIM_ENABLE at 0 has %s", beat_text(actual)));
    for (int lane = 0; lane < ROWS; lane++) begin
      if (actual.mask[lane]) begin
        if (ids_seen.exists(actual.ids[lane])) fail($sformatf("row ID %h handed out twice", actual.ids[lane]));
        ids_seen[actual.ids[lane]] = 1'b1;
      end
    end
  endfunction

  // Scoreboard
  function automatic beat_t expected_beat(group_t group, logic [7:0] enable, logic [31:0] base);
    beat_t beat;
    int lane;
    beat = '0;
    lane = 0;
    for (int r = 0; r < ROWS; r++) begin
      if ((group.unknown[r] & enable) != 0) fatal("the bench looked up a word it has not loaded");
      if ((group.bits[r] | ~enable) == 8'hff) begin
        beat.mask[lane] = 1'b1;
        beat.ids[lane] = base + r;
        lane++;
      end
    end
    return beat;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("mask %b rows %0d %0d %0d %0d", beat.mask, beat.ids[0], beat.ids[1], beat.ids[2], beat.ids[3]);
  endfunction

  function automatic void apply_write(write_t write);
    if (write.addr == ADDR_DIM_ENABLE) model_enable = write.data[7:0];
    else model_row_next = write.data;
  endfunction

  // Writes whose acknowledge came before this time have taken effect.
  function automatic void apply_closed_writes(real time_ns);
    while (write_head < writes.size()) begin
      if (writes[write_head].request_ns > time_ns) break;
      if (!writes[write_head].closed || writes[write_head].optional || time_ns <= writes[write_head].close_ns) break;
      apply_write(writes[write_head]);
      write_head++;
    end
  endfunction

  // Retire the head group and return its beat. A write in the group's window is decided by the beat seen; with no beat seen, by the value that gives none.
  function automatic beat_t retire_head(bit have_actual, beat_t actual, output group_t group);
    write_t write;
    beat_t old_beat;
    beat_t new_beat;
    logic [7:0] new_enable;
    logic [31:0] new_row_next;
    bit use_new;
    group = pending.pop_front();
    apply_closed_writes(group.time_ns);
    if (write_head >= writes.size() || writes[write_head].request_ns > group.time_ns) begin
      old_beat = expected_beat(group, model_enable, model_row_next);
      model_row_next += 4;
      return old_beat;
    end
    write = writes[write_head];
    new_enable = write.addr == ADDR_DIM_ENABLE ? write.data[7:0] : model_enable;
    new_row_next = write.addr == ADDR_ROW_BASE ? write.data : model_row_next;
    old_beat = expected_beat(group, model_enable, model_row_next);
    new_beat = expected_beat(group, new_enable, new_row_next);
    if (old_beat == new_beat) use_new = 1'b0;
    else if (have_actual && new_beat.mask != 0 && actual == new_beat) use_new = 1'b1;
    else if (have_actual && old_beat.mask != 0 && actual == old_beat) use_new = 1'b0;
    else if (old_beat.mask == 0) use_new = 1'b0;
    else if (new_beat.mask == 0) use_new = 1'b1;
    else use_new = 1'b0;
    if (use_new) begin
      apply_write(write);
      write_head++;
      model_row_next += 4;
      return new_beat;
    end
    if (old_beat != new_beat && write.closed && group.time_ns > write.close_ns) write_head++;
    model_row_next += 4;
    return old_beat;
  endfunction

  function automatic void take_beat(beat_t actual, longint edge_number);
    group_t group;
    beat_t expected;
    int latency;
    rows_out += $countones(actual.mask);
    if (ids_watch) begin
      watch_ids(actual);
      return;
    end
    forever begin
      if (pending.size() == 0) begin
        fail($sformatf("beat with no group in flight: %s", beat_text(actual)));
        return;
      end
      expected = retire_head(1'b1, actual, group);
      if (expected.mask != 0) begin
        latency = int'(edge_number - group.edge_number);
        if (expected != actual) begin
          fail($sformatf("beat %s, expected %s (group accepted in cycle %0d)", beat_text(actual), beat_text(expected), group.edge_number));
        end else if (group.measure) begin
          measured_groups++;
          if (latency > max_latency) max_latency = latency;
          if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles for the group accepted in cycle %0d", latency, group.edge_number));
        end

        // Bound under conflicts, out_ready high since acceptance
        if (group.edge_number > ready_low_edge) begin
          if (latency > CONFLICT_LATENCY_LIMIT) fail($sformatf("latency %0d cycles with out_ready high for the group accepted in cycle %0d", latency, group.edge_number));
          if (group.hot) begin
            hot_groups++;
            if (latency > hot_latency) hot_latency = latency;
          end
        end
        return;
      end
    end
  endfunction

  // Every group still held must give no beat.
  function automatic void retire_silent(string reason);
    group_t group;
    beat_t expected;
    beat_t none;
    none = '0;
    while (pending.size() != 0) begin
      expected = retire_head(1'b0, none, group);
      if (expected.mask != 0) fail($sformatf("%s: the group accepted in cycle %0d still owes %s", reason, group.edge_number, beat_text(expected)));
    end
  endfunction

  function automatic void settle_writes(real now_ns);
    while (write_head < writes.size() && writes[write_head].closed && !writes[write_head].optional && writes[write_head].close_ns < now_ns) begin
      apply_write(writes[write_head]);
      write_head++;
    end
  endfunction

  function automatic void accept_group(longint edge_number, real edge_ns, bit measure);
    group_t group;
    logic [16:0] key;
    for (int r = 0; r < ROWS; r++) begin
      for (int d = 0; d < DIMS; d++) begin
        key = key_data[r][d];
        group.bits[r][d] = model::key_bit(d, key);
        group.unknown[r][d] = !model::key_known(d, key);
      end
    end
    group.time_ns = edge_ns;
    group.edge_number = edge_number;
    group.measure = measure;
    group.hot = hot_window;
    pending.push_back(group);
    groups_in++;
    last_key_edge = edge_number;
    key_edges.push_back(edge_number);
  endfunction

  function automatic void accept_load(longint edge_number);
    load_record_t record;
    model::words[load_dim][load_addr] = load_data;
    model::known[load_dim][load_addr] = 1'b1;
    record.edge_number = edge_number;
    record.dim = int'(load_dim);
    record.word = int'(load_addr);
    load_log.push_back(record);
    if (load_log.size() > 64) void'(load_log.pop_front());
    loads_accepted++;
    last_load_edge = edge_number;
    load_edges.push_back(edge_number);
  endfunction

  // A reset drops every group and loses the loads of the last cycles before it.
  function automatic void flush_core();
    pending.delete();
    model_enable = '0;
    model_row_next = '0;
    host_enable = '0;
    groups_in = 0;
    rows_out = 0;
    while (write_head < writes.size() && writes[write_head].request_ns < fall_ns) write_head++;
  endfunction

  function automatic void lose_recent_loads();
    foreach (load_log[i]) begin
      if (load_log[i].edge_number > fall_cycle - LOST_LOAD_CYCLES) model::known[load_log[i].dim][load_log[i].word] = 1'b0;
    end
  endfunction

  // Replay pool occupancy
  // Every cycle each bank serves its oldest waiting lookup, and a lookup of an entering group
  // waits when its bank holds one or a lower row took the bank. Groups enter the pick with the
  // spacing of their acceptance, as long as the pool keeps four free entries.
  int pool_waiting [DIMS][16];
  int unsigned pool_replays [DIMS];
  longint pool_edge = 0;

  function automatic void pool_clear(longint edge_number);
    for (int d = 0; d < DIMS; d++) begin
      pool_replays[d] = 0;
      for (int b = 0; b < 16; b++) pool_waiting[d][b] = 0;
    end
    pool_edge = edge_number;
  endfunction

  function automatic void pool_advance(longint edge_number);
    int steps;
    steps = int'(edge_number - pool_edge);
    for (int d = 0; d < DIMS; d++) begin
      for (int b = 0; b < 16; b++) pool_waiting[d][b] = pool_waiting[d][b] > steps ? pool_waiting[d][b] - steps : 0;
    end
    pool_edge = edge_number;
  endfunction

  function automatic void pool_enter(keys_t keys, longint edge_number);
    int losers [16];
    bit [15:0] taken;
    int bank;
    pool_advance(edge_number);
    for (int d = 0; d < DIMS; d++) begin
      taken = '0;
      for (int b = 0; b < 16; b++) losers[b] = 0;
      for (int r = 0; r < ROWS; r++) begin
        bank = int'(keys[r][d][8:5]);
        if (pool_waiting[d][bank] > 0 || taken[bank]) begin
          losers[bank]++;
          pool_replays[d]++;
        end
        taken[bank] = 1'b1;
      end
      for (int b = 0; b < 16; b++) pool_waiting[d][b] = (pool_waiting[d][b] > 0 ? pool_waiting[d][b] - 1 : 0) + losers[b];
    end
    pool_edge = edge_number + 1;
  endfunction

  function automatic int pool_most_waiting();
    int most;
    int waiting;
    most = 0;
    for (int d = 0; d < DIMS; d++) begin
      waiting = 0;
      for (int b = 0; b < 16; b++) waiting += pool_waiting[d][b];
      if (waiting > most) most = waiting;
    end
    return most;
  endfunction

  // Cycles until no dimension has more than limit lookups waiting
  function automatic int pool_settle_cycles(int limit);
    int most;
    int waiting;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      most = 0;
      for (int d = 0; d < DIMS; d++) begin
        waiting = 0;
        for (int b = 0; b < 16; b++) waiting += pool_waiting[d][b] > wait_cycles ? pool_waiting[d][b] - wait_cycles : 0;
        if (waiting > most) most = waiting;
      end
      if (most <= limit) return wait_cycles;
    end
    return 64;
  endfunction

  // Core monitor
  bit previous_normal = 1'b0;
  logic previous_load_valid = 1'b0;
  logic previous_load_ready = 1'b0;
  bit earlier_normal = 1'b0;
  logic earlier_load_valid = 1'b0;
  logic earlier_load_ready = 1'b0;
  logic previous_out_valid = 1'b0;
  logic previous_out_ready = 1'b0;
  beat_t previous_beat = '0;
  bit keys_opened = 1'b0;

  always @(negedge core_clk) begin : core_monitor
    longint edge_number;
    longint after_fall;
    real edge_ns;
    bit in_reset;
    bit held;
    bit normal;
    beat_t beat;

    edge_number = cycle + 1;
    edge_ns = $realtime + core_period / 2.0;
    in_reset = !core_rst_n;
    after_fall = edge_number - fall_cycle;
    if (in_reset && after_fall > RESET_ENTRY_EDGES) core_judged = 1'b1;
    held = in_reset && after_fall > RESET_ENTRY_EDGES;
    normal = core_judged && !in_reset;
    beat.mask = out_mask;
    beat.ids = out_row_id;
    key_fire = core_judged && key_valid && key_ready;
    load_fire = core_judged && load_valid && load_ready;
    out_fire = core_judged && out_valid && out_ready;

    // Rules of every cycle
    if (core_judged) begin
      if (key_ready && load_ready) fail("key_ready and load_ready are both high");
      if (!out_valid && (out_mask != 0 || out_row_id != 0)) fail($sformatf("out_valid is low with %s", beat_text(beat)));
      if (held && (key_ready || load_ready || out_valid)) fail("a ready or out_valid is high while the core is in reset");
    end

    // Arbiter rules, with load_valid registered at the port
    if (normal && previous_normal && earlier_normal) begin
      // After a reset, key_ready opens for one cycle even with a load waiting, so that a group offered with the load goes first.
      if (earlier_load_valid && key_ready && keys_opened) fail("key_ready is high on the second edge after load_valid");
      if (load_ready && !earlier_load_valid) fail("load_ready is high with no load seen");
      if (earlier_load_ready && !earlier_load_valid && load_ready) fail("load_ready stayed high after load_valid fell");
    end

    // Output rules
    if (normal && previous_normal) begin
      if (previous_out_valid && !previous_out_ready && (!out_valid || beat != previous_beat))
        fail($sformatf("beat changed before its transfer: %s became %s", beat_text(previous_beat), beat_text(beat)));
    end

    // Transfers
    if (!out_ready) ready_low_edge = edge_number;
    if (out_fire) take_beat(beat, edge_number);
    if (key_fire && !in_reset) accept_group(edge_number, edge_ns, key_measure);
    if (load_fire) begin
      if (in_reset) model::known[load_dim][load_addr] = 1'b0;
      else accept_load(edge_number);
    end
    if (load_ready && normal) retire_silent("load_ready is high");
    if (drain_settle) begin
      retire_silent("drained");
      drain_settle = 1'b0;
    end
    if (pending.size() == 0) settle_writes(edge_ns);
    if (in_reset && after_fall == RESET_ENTRY_EDGES) flush_core();

    if (key_fire || load_fire || out_valid || key_valid || load_valid) quiet_cycles = 0;
    else quiet_cycles++;
    earlier_normal = previous_normal;
    earlier_load_valid = previous_load_valid;
    earlier_load_ready = previous_load_ready;
    previous_normal = normal;
    previous_load_valid = load_valid;
    previous_load_ready = load_ready;
    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_beat = beat;
    if (in_reset) keys_opened = 1'b0;
    else if (key_ready) keys_opened = 1'b1;
  end

  // Drivers
  queued_group_t key_queue [$];
  load_t load_queue [$];
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit traffic_flush = 1'b0;

  always @(posedge core_clk) begin : key_driver
    queued_group_t item;
    #(drive_delay);
    if (traffic_flush) begin
      key_valid = 1'b0;
      key_queue.delete();
      key_kind = KEYS_OFF;
    end else begin
      if (key_fire) key_valid = 1'b0;
      if (!key_valid && key_queue.size() != 0) begin
        item = key_queue.pop_front();
        key_data = item.keys;
        key_measure = item.measure;
        key_valid = 1'b1;
      end else if (!key_valid && key_kind != KEYS_OFF && model::random_below(100) >= key_gap_percent) begin
        key_data = model::make_group(key_kind, write_open(), key_measure);
        key_valid = 1'b1;
      end
      key_safe = model::group_safe(key_data);
    end
  end

  always @(posedge core_clk) begin : load_driver
    load_t item;
    #(drive_delay);
    if (traffic_flush) begin
      load_valid = 1'b0;
      load_queue.delete();
    end else begin
      if (load_fire) load_valid = 1'b0;
      if (!load_valid && load_queue.size() != 0) begin
        item = load_queue.pop_front();
        load_dim = item.dim;
        load_addr = item.addr;
        load_data = item.data;
        load_valid = 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin : ready_driver
    #(drive_delay);
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_LOW: out_ready = 1'b0;
      READY_AFTER_VALID: out_ready = previous_out_valid;
      default: out_ready = model::random_below(100) < ready_percent;
    endcase
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #(2.0 * drive_delay);
  endtask

  function automatic void queue_group(keys_t keys, bit measure);
    queued_group_t item;
    item.keys = keys;
    item.measure = measure;
    key_queue.push_back(item);
  endfunction

  function automatic void queue_load(int dim, int word, logic [63:0] data);
    load_t item;
    item.dim = dim[2:0];
    item.addr = word[10:0];
    item.data = data;
    load_queue.push_back(item);
  endfunction

  task automatic wait_loads();
    int waited = 0;
    while (load_queue.size() != 0 || load_valid) begin
      cycles(1);
      if (++waited > 5000) fatal("loads not accepted");
    end
  endtask

  task automatic wait_groups_sent();
    int waited = 0;
    while (key_queue.size() != 0 || key_valid) begin
      cycles(1);
      if (++waited > 5000) fatal("groups not accepted");
    end
  endtask

  // Stop the key source, let every beat out, then settle the scoreboard.
  // The quiet time grows with the groups still held, because groups with every key in one bank take four cycles each and may all lack survivors.
  task automatic drain(int quiet);
    int waited = 0;
    key_kind = KEYS_OFF;
    ready_mode = READY_HIGH;
    while (quiet_cycles < quiet + 4 * pending.size() || key_valid || load_valid || key_queue.size() != 0 || load_queue.size() != 0) begin
      cycles(1);
      if (++waited > 5000) fatal("the design did not drain");
    end
    if (core_rst_n && !key_ready) fail("key_ready is low with the design idle");
    drain_settle = 1'b1;
    cycles(1);
  endtask

  // Register host
  bit host_busy = 1'b0;
  bit command_write = 1'b0;
  logic [7:0] command_addr = '0;
  logic [31:0] command_data = '0;
  logic [31:0] command_result = '0;
  bit host_abort = 1'b0;
  int host_phase = 0;
  int abandoned_write = -1;
  real last_ack_ns = 0.0;
  int unsigned groups_at_request = 0;
  int unsigned groups_at_ack = 0;
  int unsigned rows_out_at_request = 0;
  int unsigned rows_out_at_ack = 0;

  task automatic wait_safe_group();
    int waited = 0;
    while (key_valid && !key_safe) begin
      cycles(1);
      if (++waited > 5000) fatal("no safe group before a register write");
    end
  endtask

  // One access of the host; an abort stands for the host being reset with the port.
  task automatic reg_access();
    write_t record;
    int index;
    int waited;
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    write = command_write;
    addr = command_addr;
    data = command_data;
    index = -1;
    command_result = '0;
    if (write && (addr == ADDR_DIM_ENABLE || addr == ADDR_ROW_BASE)) begin
      write_prepare = 1'b1;
      wait_safe_group();
    end

    // Request
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    host_phase = 1;
    groups_at_request = groups_in;
    rows_out_at_request = rows_out;
    if (write && (addr == ADDR_DIM_ENABLE || addr == ADDR_ROW_BASE)) begin
      record.addr = addr;
      record.data = data;
      record.request_ns = $realtime;
      record.close_ns = 0.0;
      record.closed = 1'b0;
      record.optional = 1'b0;
      writes.push_back(record);
      index = writes.size() - 1;
    end

    // Acknowledge
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (host_abort || reg_ack) break;
      if (++waited > 200) fatal($sformatf("no acknowledge for address %h", addr));
    end
    if (!host_abort) begin
      command_result = reg_rdata;
      last_ack_ns = last_reg_edge_ns;
      if (index >= 0) begin
        writes[index].closed = 1'b1;
        writes[index].close_ns = last_reg_edge_ns;
      end
      if (abandoned_write >= 0) begin
        writes[abandoned_write].closed = 1'b1;
        writes[abandoned_write].close_ns = last_reg_edge_ns;
        abandoned_write = -1;
      end
      if (write && addr == ADDR_DIM_ENABLE) host_enable = data[7:0];
      groups_at_ack = groups_in;
      rows_out_at_ack = rows_out;
      write_prepare = 1'b0;
      host_phase = 2;
      @(posedge reg_clk);
      #(REG_DRIVE);
    end

    // Release
    if (!host_abort) begin
      reg_req = 1'b0;
      host_phase = 3;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (host_abort || !reg_ack) break;
        if (++waited > 200) fatal($sformatf("acknowledge for address %h did not fall", addr));
      end
    end

    if (host_abort) begin
      reg_req = 1'b0;
      if (index >= 0 && !writes[index].closed) begin
        writes[index].optional = 1'b1;
        abandoned_write = index;
      end
    end
    write_prepare = 1'b0;
    host_phase = 0;
  endtask

  initial begin : register_host
    forever begin
      wait (host_busy);
      reg_access();
      host_busy = 1'b0;
    end
  end

  task automatic background_access(bit write, logic [7:0] addr, logic [31:0] data);
    wait (!host_busy);
    command_write = write;
    command_addr = addr;
    command_data = data;
    host_busy = 1'b1;
  endtask

  task automatic wait_background();
    wait (!host_busy);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    background_access(1'b0, addr, '0);
    wait_background();
    data = command_result;
  endtask

  task automatic reg_store(logic [7:0] addr, logic [31:0] data);
    background_access(1'b1, addr, data);
    wait_background();
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  // A counter read during traffic lies between the counts at the request and at the acknowledge.
  task automatic reg_expect_count(logic [7:0] addr);
    logic [31:0] data;
    int unsigned low;
    int unsigned high;
    reg_read(addr, data);
    case (addr)
      ADDR_ROWS_IN: begin
        low = groups_at_request == 0 ? 0 : 4 * (groups_at_request - 1);
        high = 4 * groups_at_ack;
      end
      ADDR_GROUPS_IN: begin
        low = groups_at_request == 0 ? 0 : groups_at_request - 1;
        high = groups_at_ack;
      end
      default: begin
        low = rows_out_at_request < 4 ? 0 : rows_out_at_request - 4;
        high = rows_out_at_ack;
      end
    endcase
    if (data < low || data > high) fail($sformatf("register %h reads %0d, expected %0d to %0d", addr, data, low, high));
  endtask

  task automatic expect_counters();
    reg_expect(ADDR_ROWS_IN, 4 * groups_in);
    reg_expect(ADDR_GROUPS_IN, groups_in);
    reg_expect(ADDR_ROWS_OUT, rows_out);
  endtask

  task automatic expect_replays(int unsigned expected [DIMS]);
    for (int d = 0; d < DIMS; d++) reg_expect(ADDR_REPLAYS + 8'(4 * d), expected[d]);
  endtask

  task automatic write_enable(logic [7:0] enable);
    reg_store(ADDR_DIM_ENABLE, {24'h0, enable});
  endtask

  // Register monitor
  int reg_edges_low = 0;
  bit reg_judged = 1'b0;
  bit reg_protocol = 1'b0;
  logic previous_reg_ack = 1'b0;
  logic previous_reg_req = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_edges_low++;
    else reg_edges_low = 0;
  end

  always @(negedge reg_clk) begin : reg_monitor
    bit reg_held;
    reg_held = !reg_rst_n && reg_edges_low >= RESET_ENTRY_EDGES;
    if (reg_held) reg_judged = 1'b1;
    if (reg_judged) begin
      if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      if (reg_ack && reg_write && reg_rdata != 0) fail($sformatf("reg_rdata is %h during a write acknowledge", reg_rdata));
      if (reg_held && reg_ack) fail("reg_ack is high while the register port is in reset");
    end
    if (reg_judged && reg_protocol && reg_rst_n) begin
      if (reg_ack && !previous_reg_ack && !previous_reg_req) fail("reg_ack rose with no request");
      if (!reg_ack && previous_reg_ack && previous_reg_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && !previous_reg_ack && core_low_at_reg_edge && last_reg_edge_ns > fall_ns) fail("reg_ack rose while the core is in reset");
    end
    previous_reg_ack = reg_ack;
    previous_reg_req = reg_req;
  end

  // Resets
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(2.0 * drive_delay);
    core_rst_n = 1'b0;
    fall_cycle = cycle;
    fall_ns = $realtime;
    traffic_flush = 1'b1;
    lose_recent_loads();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(2.0 * drive_delay);
    core_rst_n = 1'b1;
    rise_cycle = cycle;
    traffic_flush = 1'b0;
  endtask

  // A fall at any time off the core clock edges: one within 10 ps of an edge is moved 20 ps
  // later, since the bench could not tell which edge first sees it.
  task automatic core_reset_fall_now();
    real since;
    since = $realtime - last_core_edge_ns;
    if (since < 0.01 || core_period - since < 0.01) #(0.02);
    core_rst_n = 1'b0;
    fall_cycle = cycle;
    fall_ns = $realtime;
    traffic_flush = 1'b1;
    lose_recent_loads();
  endtask

  task automatic core_reset_rise_now();
    core_rst_n = 1'b1;
    rise_cycle = cycle;
    traffic_flush = 1'b0;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    cycles(low_cycles);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    reg_protocol = 1'b0;
    host_abort = 1'b1;
    while (host_phase != 0) @(negedge reg_clk);
    host_abort = 1'b0;
  endtask

  task automatic reg_reset_release();
    repeat (5) @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b1;
    reg_protocol = 1'b1;
  endtask

  task automatic power_up();
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fall_cycle = cycle;
    fall_ns = $realtime;
    repeat (5) @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b1;
    reg_protocol = 1'b1;
    cycles(2);
    core_rst_n = 1'b1;
    rise_cycle = cycle;
    cycles(16);
  endtask

  // Setup
  task automatic load_region();
    for (int d = 0; d < DIMS; d++) begin
      for (int w = 0; w < REGION_WORDS; w++) queue_load(d, model::region[d][w], model::dense_word());
    end
    wait_loads();
  endtask

  task automatic setup(logic [7:0] enable);
    model::choose_region();
    load_region();
    if (enable != 0) write_enable(enable);
  endtask

  function automatic void queue_probe(int dim, int word);
    for (int part = 0; part < 16; part++) queue_group(model::probe_group(dim, word, part), 1'b0);
  endfunction

  task automatic wait_writes_settled();
    int waited = 0;
    while (write_head < writes.size()) begin
      cycles(1);
      if (++waited > 5000) fatal("a register write was never resolved");
    end
  endtask

  task automatic expect_idle_registers();
    reg_expect(ADDR_DIM_ENABLE, {24'h0, model_enable});
    reg_expect(ADDR_ROW_BASE, model_row_next);
    reg_expect(ADDR_STATUS, 0);
    expect_counters();
  endtask

  // Tests
  task automatic test_workload();
    longint window_start;
    int unsigned groups_start;
    real start_ns;
    real rate;
    setup(8'hff);
    reg_store(ADDR_ROW_BASE, 32'hffff_f800);
    ready_mode = READY_HIGH;
    key_gap_percent = 0;
    key_kind = KEYS_UNIFORM;
    cycles(64);

    // Steady window
    window_start = cycle;
    groups_start = groups_in;
    start_ns = $realtime;
    cycles(1500);
    rate = 4.0 * real'(groups_in - groups_start) / real'(cycle - window_start);
    $display("FIGURE rows_per_cycle %0.2f", rate);
    $display("FIGURE load_start_ns %0d", longint'(start_ns));
    $display("FIGURE load_end_ns %0d", longint'($realtime));

    // Idle window
    drain(32);
    start_ns = $realtime;
    cycles(600);
    $display("FIGURE idle_start_ns %0d", longint'(start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (!key_ready) fail("key_ready is low in the idle window");
    expect_counters();
  endtask

  task automatic test_latency();
    bit measure;
    setup(8'hff);
    ready_mode = READY_HIGH;

    // Spaced groups
    repeat (12) begin
      queue_group(model::make_group(KEYS_SPREAD, write_open(), measure), 1'b1);
      wait_groups_sent();
      cycles(LATENCY_LIMIT + 1 + model::random_below(6));
      if (pending.size() != 0) fail("a spaced group did not come out within the latency limit");
    end

    // Back to back, then with gaps
    key_gap_percent = 0;
    key_kind = KEYS_SPREAD;
    cycles(300);
    key_gap_percent = 50;
    cycles(200);
    drain(32);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (measured_groups < 200) fail($sformatf("only %0d groups measured", measured_groups));
    expect_counters();
  endtask

  // Groups whose late row waits behind a crowded bank while the other rows finish, on a few banks
  // at a time. A crowd group every eight keeps the bank busy, and the late row is mostly row 0,
  // which never waits for a lower row.
  task automatic late_rows(int segments);
    int crowded [DIMS];
    int idle [DIMS][3];
    int late;
    int crowd_turn;
    for (int segment = 0; segment < segments; segment++) begin
      for (int d = 0; d < DIMS; d++) begin
        crowded[d] = model::random_below(16);
        for (int i = 0; i < 3; i++) idle[d][i] = (crowded[d] + 1 + 5 * i + model::random_below(5)) % 16;
      end
      late = model::random_below(4) != 0 ? 0 : model::random_below(ROWS);
      crowd_turn = model::random_below(8);
      queue_group(model::crowd_group(crowded), 1'b0);
      for (int i = 0; i < LATE_GROUPS; i++) begin
        if (i % 8 == crowd_turn) queue_group(model::crowd_group(crowded), 1'b0);
        else queue_group(model::late_group(crowded, idle, late), 1'b0);
      end
      wait_groups_sent();
    end
  endtask

  task automatic test_hotbank();
    keys_t keys;
    int unsigned expected [DIMS];
    int unsigned start_count [DIMS];
    logic [31:0] value;
    int unsigned groups_start;
    int unsigned count;
    setup(8'hff);
    for (int d = 0; d < DIMS; d++) model::hot_bank[d] = (5 * d + 3) % 16;

    // One group at idle, half the dimensions in one bank
    for (int r = 0; r < ROWS; r++) begin
      for (int d = 0; d < DIMS; d++) begin
        if (d == 3) keys[r][d] = r == 0 ? model::bank_key(d, model::hot_bank[d]) : keys[0][d];
        else if (d < 4) keys[r][d] = model::bank_key(d, model::hot_bank[d]);
        else keys[r][d] = model::bank_key(d, (4 * r + d) % 16);
      end
    end
    queue_group(keys, 1'b0);
    drain(24);
    for (int d = 0; d < DIMS; d++) expected[d] = d < 4 ? 3 : 0;
    expect_replays(expected);

    // Continuous traffic on one bank, out_ready high and then random
    for (int d = 0; d < DIMS; d++) start_count[d] = expected[d];
    groups_start = groups_in;
    ready_mode = READY_HIGH;
    key_gap_percent = 0;
    key_kind = KEYS_EDGE;
    hot_window = 1'b1;
    cycles(600);
    hot_window = 1'b0;

    // The one bank moves through all sixteen
    for (int segment = 1; segment <= 16; segment++) begin
      for (int d = 0; d < DIMS; d++) model::hot_bank[d] = (5 * d + 3 + segment) % 16;
      cycles(40);
    end
    key_kind = KEYS_HOT;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    cycles(500);
    drain(64);
    count = groups_in - groups_start;
    for (int d = 0; d < DIMS; d++) begin
      reg_read(ADDR_REPLAYS + 8'(4 * d), value);
      if (value - start_count[d] < 3 * count || value - start_count[d] > 4 * count)
        fail($sformatf("REPLAYS%0d grew by %0d over %0d one-bank groups", d, value - start_count[d], count));
    end
    $display("FIGURE hot_latency_cycles %0d", hot_latency);
    if (hot_groups < 80) fail($sformatf("only %0d one-bank groups measured with out_ready high", hot_groups));

    // Two banks one bit apart
    ready_mode = READY_RANDOM;
    key_kind = KEYS_PAIR;
    cycles(300);
    drain(64);
    expect_counters();

    // Mixed banks in bursts, replays counted exactly
    // A burst ends before a group that could find fewer than four free pool entries, so that
    // every group enters the pick in its turn.
    for (int d = 0; d < DIMS; d++) begin
      reg_read(ADDR_REPLAYS + 8'(4 * d), value);
      start_count[d] = value;
    end
    pool_clear(cycle);
    repeat (MIXED_BURSTS) begin
      keys_t burst [$];
      int saved_waiting [DIMS][16];
      int unsigned saved_replays [DIMS];
      longint start_edge;
      cycles(pool_settle_cycles(POOL_SETTLED) + model::random_below(3));
      pool_advance(cycle);
      saved_waiting = pool_waiting;
      saved_replays = pool_replays;
      start_edge = pool_edge;
      for (int i = 0; i < 4; i++) begin
        keys = model::mixed_group();
        pool_advance(start_edge + i);
        if (pool_most_waiting() > POOL_ENTRIES - ROWS) break;
        pool_enter(keys, start_edge + i);
        burst.push_back(keys);
      end
      pool_waiting = saved_waiting;
      pool_replays = saved_replays;
      pool_edge = start_edge;
      key_edges.delete();
      foreach (burst[i]) queue_group(burst[i], 1'b0);
      wait_groups_sent();
      foreach (burst[i]) pool_enter(burst[i], key_edges[i]);
      pool_advance(cycle);
    end
    drain(32);
    for (int d = 0; d < DIMS; d++) begin
      reg_read(ADDR_REPLAYS + 8'(4 * d), value);
      if (value - start_count[d] != pool_replays[d])
        fail($sformatf("REPLAYS%0d grew by %0d over mixed-bank groups, expected %0d", d, value - start_count[d], pool_replays[d]));
    end

    // Late rows
    late_rows(8);
    drain(64);
    expect_counters();
  endtask

  task automatic test_backpressure();
    int unsigned groups_mark;
    setup(8'hff);
    key_gap_percent = 0;
    key_kind = KEYS_UNIFORM;

    // Long stalls
    for (int stretch = 0; stretch < 2; stretch++) begin
      ready_mode = READY_LOW;
      cycles(200);
      groups_mark = groups_in;
      cycles(100);
      if (groups_in != groups_mark) fail("groups still accepted after 200 cycles with out_ready low");
      if (!out_valid) fail("no beat offered after 300 cycles with out_ready low");
      ready_mode = READY_HIGH;
      cycles(40);
    end

    // A receiver that waits for out_valid
    ready_mode = READY_AFTER_VALID;
    cycles(200);

    // Sparse groups, banks often idle
    key_gap_percent = 80;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    cycles(400);
    key_gap_percent = 0;

    // Random
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    cycles(300);
    ready_percent = 80;
    cycles(300);
    drain(64);
    expect_counters();
  endtask

  task automatic check_burst(int size);
    if (load_edges.size() != size) fail($sformatf("%0d loads of a burst of %0d accepted", load_edges.size(), size));
    for (int i = 1; i < load_edges.size(); i++) begin
      if (load_edges[i] != load_edges[i - 1] + 1) fail($sformatf("load %0d of a burst taken in cycle %0d after %0d", i, load_edges[i], load_edges[i - 1]));
    end
  endtask

  task automatic test_loadkey();
    int dim;
    int word;
    keys_t keys;
    longint offer_edge;
    logic [63:0] pattern;
    setup(8'hff);
    ready_mode = READY_HIGH;

    // Group and load raised together at idle
    repeat (4) begin
      dim = model::random_below(DIMS);
      word = model::region[dim][model::random_below(REGION_WORDS)];
      for (int r = 0; r < ROWS; r++) begin
        for (int d = 0; d < DIMS; d++) keys[r][d] = d == dim ? model::key_of(word, model::random_below(64)) : model::valued_key(d, 1'b1, -1);
      end
      queue_group(keys, 1'b0);
      queue_load(dim, word, ~model::words[dim][word]);
      offer_edge = cycle + 2;
      wait_loads();
      if (last_key_edge != offer_edge) fail($sformatf("group offered with a load at idle taken in cycle %0d, offered in %0d", last_key_edge, offer_edge));
      if (last_load_edge <= last_key_edge) fail("the load went before the group offered with it");
      queue_probe(dim, word);
      drain(16);
    end

    // Loads during continuous key traffic
    key_gap_percent = 0;
    key_kind = KEYS_UNIFORM;
    repeat (3) begin
      cycles(model::random_between(30, 80));
      for (int i = 0; i < 3; i++) begin
        dim = model::random_below(DIMS);
        word = model::region[dim][model::random_below(REGION_WORDS)];
        model::focus_word[dim] = word;
        queue_load(dim, word, model::dense_word());
      end
      wait_loads();
      cycles(40);
      for (int d = 0; d < DIMS; d++) model::focus_word[d] = -1;
    end

    // Bursts at idle and under traffic
    drain(16);
    load_edges.delete();
    for (int i = 0; i < 12; i++) queue_load(i % DIMS, model::region[i % DIMS][model::random_below(REGION_WORDS)], model::dense_word());
    wait_loads();
    check_burst(12);
    key_kind = KEYS_UNIFORM;
    cycles(50);
    load_edges.delete();
    for (int i = 0; i < 8; i++) queue_load(i, model::region[i][model::random_below(REGION_WORDS)], model::dense_word());
    wait_loads();
    check_burst(8);
    cycles(50);
    drain(32);

    // Every bit of every bank written both ways and read back
    pattern = model::random64();
    for (int pass = 0; pass < 2; pass++) begin
      for (int d = 0; d < DIMS; d++) begin
        for (int w = 0; w < 8; w++) queue_load(d, model::region[d][w], pass == 0 ? pattern : ~pattern);
      end
      wait_loads();
      for (int d = 0; d < DIMS; d++) begin
        for (int w = 0; w < 8; w++) queue_probe(d, model::region[d][w]);
      end
      drain(32);
    end

    // Loads a few cycles after a burst; one offered in the very next cycle is still taken.
    for (int gap = 0; gap < 4; gap++) begin
      dim = model::random_below(DIMS);
      word = model::region_word(dim);
      queue_load(dim, model::region_word(dim), model::dense_word());
      wait_loads();
      cycles(gap);
      offer_edge = cycle + 2;
      queue_load(dim, word, model::dense_word());
      wait_loads();
      if (gap == 0 && last_load_edge != offer_edge) fail($sformatf("load offered after a burst taken in cycle %0d, offered in %0d", last_load_edge, offer_edge));
      queue_probe(dim, word);
      drain(16);
    end
    expect_counters();
  endtask

  task automatic test_core_reset();
    int unsigned zeros [DIMS];
    int dim;
    int word;
    setup(8'hff);
    reg_store(ADDR_ROW_BASE, 32'h4000_0000);
    for (int d = 0; d < DIMS; d++) zeros[d] = 0;

    // Reset in mid-traffic with loads in flight
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    key_gap_percent = 10;
    key_kind = KEYS_UNIFORM;
    cycles(120);
    for (int i = 0; i < 6; i++) queue_load(i, model::region[i][model::random_below(REGION_WORDS)], model::dense_word());
    while (load_queue.size() > 3) cycles(1);
    core_reset_pulse(12);
    ready_mode = READY_HIGH;
    cycles(24);
    if (pending.size() != 0) fail("groups left after the core reset");
    reg_expect(ADDR_DIM_ENABLE, 0);
    reg_expect(ADDR_ROW_BASE, 0);
    reg_expect(ADDR_STATUS, 0);
    expect_counters();
    expect_replays(zeros);

    // Bitmaps kept
    write_enable(8'hff);
    late_rows(2);
    key_kind = KEYS_UNIFORM;
    cycles(100);
    drain(16);

    // Load in the first cycle after reset
    core_reset_pulse(6);
    dim = model::random_below(DIMS);
    word = model::region[dim][model::random_below(REGION_WORDS)];
    queue_load(dim, word, ~model::words[dim][word]);
    wait_loads();
    if (last_load_edge - rise_cycle > FIRST_TRANSFER_CYCLES) fail($sformatf("first load taken %0d cycles after reset", last_load_edge - rise_cycle));
    write_enable(8'hff);
    queue_probe(dim, word);
    late_rows(1);
    drain(16);

    // Group and register access in the first cycle after reset
    core_reset_pulse(6);
    queue_group(model::passing_group(), 1'b0);
    background_access(1'b1, ADDR_DIM_ENABLE, 32'hff);
    wait_groups_sent();
    if (last_key_edge - rise_cycle > FIRST_TRANSFER_CYCLES) fail($sformatf("first group taken %0d cycles after reset", last_key_edge - rise_cycle));
    wait_background();
    late_rows(1);
    key_kind = KEYS_UNIFORM;
    cycles(60);
    drain(16);
    reg_expect(ADDR_DIM_ENABLE, 32'hff);

    // Register write waiting through a reset
    ready_mode = READY_RANDOM;
    key_kind = KEYS_UNIFORM;
    cycles(80);
    core_reset_assert();
    cycles(6);
    background_access(1'b1, ADDR_DIM_ENABLE, 32'h3c);
    cycles(40);
    if (host_phase != 1) fail("a register access was acknowledged during the core reset");
    core_reset_release();
    wait_background();
    key_kind = KEYS_UNIFORM;
    ready_mode = READY_RANDOM;
    cycles(100);
    drain(32);
    reg_expect(ADDR_DIM_ENABLE, 32'h3c);
    expect_counters();

    reset_group_and_load();
    reset_across_accesses();
    reset_across_base_writes();
    write_enable(8'hff);
    expect_idle_registers();
  endtask

  // One DIM_ENABLE access with core_rst_n falling offset_ns after reg_req rises, low for
  // low_cycles core cycles. Returns whether reg_ack rose before the fall (on an edge no later than it).
  task automatic access_across_reset(bit write, logic [7:0] value, real offset_ns, int low_cycles, output bit ack_before);
    background_access(write, ADDR_DIM_ENABLE, {24'h0, value});
    wait (host_phase == 1);
    #(offset_ns);
    core_reset_fall_now();
    #(low_cycles * core_period);
    core_reset_rise_now();
    wait_background();
    ack_before = last_ack_ns <= fall_ns;
  endtask

  // A register access in progress at a core reset is completed after the reset, on the reset
  // values; one acknowledged before the fall took effect before it and is cleared by it. The
  // fall is placed at every offset over the handshake of a write and of a read, with resets of
  // ten cycles and of the shortest length allowed, each access is followed by a read of
  // DIM_ENABLE, and the register monitor rejects an acknowledge that rises while core_rst_n is low.
  task automatic reset_across_accesses();
    logic [7:0] value;
    logic [31:0] data;
    bit ack_before;
    string side;
    real offset;
    int completed_after [2];
    completed_after = '{0, 0};
    key_kind = KEYS_OFF;
    drain(16);
    value = 8'h00;
    for (int step = 0; step < RESET_OFFSET_STEPS; step++) begin
      offset = step * RESET_OFFSET_STEP_NS;
      foreach (ACCESS_RESET_CYCLES[length]) begin
        // Write: 0 if acknowledged before the fall, else the written value
        value = value + 8'h5b;
        if (value == 8'h00) value = 8'h6e;
        access_across_reset(1'b1, value, offset, ACCESS_RESET_CYCLES[length], ack_before);
        side = ack_before ? "before" : "after";
        cycles(20);
        reg_read(ADDR_DIM_ENABLE, data);
        if (data !== (ack_before ? 32'h0 : {24'h0, value}))
          fail($sformatf("DIM_ENABLE reads %h after a write of %h with core_rst_n falling %0.1f ns after reg_req for %0d cycles (acknowledged %s the fall)", data, value, offset, ACCESS_RESET_CYCLES[length], side));
        if (!ack_before) completed_after[0]++;

        // Read: the value before the reset if acknowledged before the fall, else the value after it
        if (data !== {24'h0, value}) write_enable(value);
        access_across_reset(1'b0, 8'h00, offset, ACCESS_RESET_CYCLES[length], ack_before);
        side = ack_before ? "before" : "after";
        if (command_result !== (ack_before ? {24'h0, value} : 32'h0))
          fail($sformatf("a read of DIM_ENABLE (%h) returned %h with core_rst_n falling %0.1f ns after reg_req for %0d cycles (acknowledged %s the fall)", value, command_result, offset, ACCESS_RESET_CYCLES[length], side));
        if (!ack_before) completed_after[1]++;
        cycles(20);
        reg_expect(ADDR_DIM_ENABLE, 32'h0);
      end
    end
    // Both kinds must have met falls on both sides of the acknowledge.
    if (completed_after[0] == 0 || completed_after[0] == 2 * RESET_OFFSET_STEPS) fail($sformatf("the write sweep completed %0d of %0d accesses after the reset", completed_after[0], 2 * RESET_OFFSET_STEPS));
    if (completed_after[1] == 0 || completed_after[1] == 2 * RESET_OFFSET_STEPS) fail($sformatf("the read sweep completed %0d of %0d accesses after the reset", completed_after[1], 2 * RESET_OFFSET_STEPS));
    $display("FIGURE reset_writes_completed_after %0d", completed_after[0]);
    $display("FIGURE reset_reads_completed_after %0d", completed_after[1]);
  endtask

  // A ROW_BASE write that a core reset interrupts after the core may have performed it, and
  // before reg_ack rises, is performed once after the reset. core_rst_n falls from 25 to 5 ns
  // before the reg_clk edge that takes the acknowledge of the same write without a reset, for
  // ten cycles and for the shortest reset allowed, and a group is offered in every cycle from
  // the release. DIM_ENABLE is 0 after the reset, so every row survives and each beat shows the
  // four row IDs of its group: none may come out twice, and the written value must come out
  // once, unless reg_ack rose before the fall.
  task automatic reset_across_base_writes();
    logic [31:0] value;
    real request_ns;
    real ack_offset;
    real lead;
    bit ack_before;
    int completed_after;
    int waited;
    completed_after = 0;
    key_kind = KEYS_OFF;
    drain(16);
    // The acknowledge edge of an undisturbed write, from the rise of reg_req
    background_access(1'b1, ADDR_ROW_BASE, 32'h0100_0000);
    wait (host_phase == 1);
    request_ns = $realtime;
    wait_background();
    ack_offset = last_ack_ns - request_ns;
    $display("FIGURE base_write_ack_offset_ns %0.1f", ack_offset);
    for (int step = 0; step < BASE_RESET_STEPS; step++) begin
      lead = BASE_RESET_FIRST_NS - step * RESET_OFFSET_STEP_NS;
      foreach (ACCESS_RESET_CYCLES[length]) begin
        value = {model::random32()} | 32'h1000_0000;
        ids_seen.delete();
        ids_watch = 1'b1;
        background_access(1'b1, ADDR_ROW_BASE, value);
        wait (host_phase == 1);
        #(ack_offset - lead);
        core_reset_fall_now();
        #(ACCESS_RESET_CYCLES[length] * core_period);
        core_reset_rise_now();
        @(posedge core_clk);
        key_gap_percent = 0;
        key_kind = KEYS_UNIFORM;
        ready_mode = READY_HIGH;
        wait_background();
        ack_before = last_ack_ns <= fall_ns;
        cycles(40);
        key_kind = KEYS_OFF;
        waited = 0;
        while (key_valid || pending.size() != 0 || quiet_cycles < 16) begin
          cycles(1);
          if (++waited > 5000) fatal("groups held after a ROW_BASE write across a core reset");
        end
        if (ack_before) begin
          if (ids_seen.exists(value)) fail($sformatf("row ID %h from a ROW_BASE write acknowledged before core_rst_n fell %0.1f ns before the acknowledge edge (%0d cycles)", value, lead, ACCESS_RESET_CYCLES[length]));
        end else begin
          completed_after++;
          if (!ids_seen.exists(value)) fail($sformatf("no row ID %h after a ROW_BASE write with core_rst_n falling %0.1f ns before the acknowledge edge (%0d cycles)", value, lead, ACCESS_RESET_CYCLES[length]));
        end
        ids_watch = 1'b0;
      end
    end
    if (completed_after == 0) fail("no ROW_BASE write of the sweep was completed after the reset");
    $display("FIGURE base_writes_completed_after %0d", completed_after);
    // The scoreboard has not followed these writes: start again from a reset.
    core_reset_pulse(6);
    cycles(24);
  endtask

  // A group and a load offered together after a core reset of a few cycles: the group is taken
  // within FIRST_TRANSFER_CYCLES of the release and before the load. Offered in the first cycle
  // after the release, held through the reset, and with the load a few cycles after the group.
  task automatic reset_group_and_load();
    int dim;
    int word;
    int low_cycles [4];
    low_cycles = '{3, 4, 6, 10};
    for (int form = 0; form < 3; form++) begin
      foreach (low_cycles[i]) begin
        dim = model::random_below(DIMS);
        word = model::region[dim][model::random_below(REGION_WORDS)];
        core_reset_assert();
        if (form == 1) begin
          cycles(low_cycles[i] - 1);
          traffic_flush = 1'b0;
          queue_group(model::passing_group(), 1'b0);
          queue_load(dim, word, model::dense_word());
          cycles(1);
          core_reset_release();
        end else begin
          cycles(low_cycles[i]);
          core_reset_release();
          queue_group(model::passing_group(), 1'b0);
          if (form == 2) cycles(3);
          queue_load(dim, word, model::dense_word());
        end
        wait_loads();
        wait_groups_sent();
        if (last_key_edge - rise_cycle > FIRST_TRANSFER_CYCLES)
          fail($sformatf("group offered with a load after a reset of %0d cycles (form %0d) taken %0d cycles after the release", low_cycles[i], form, last_key_edge - rise_cycle));
        if (last_key_edge >= last_load_edge)
          fail($sformatf("group offered with a load after a reset of %0d cycles (form %0d) taken in cycle %0d, after the load in cycle %0d", low_cycles[i], form, last_key_edge, last_load_edge));
        drain(16);
      end
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    setup(8'hff);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    key_gap_percent = 0;
    key_kind = KEYS_UNIFORM;
    cycles(50);

    // ROW_BASE writes cut at each point of the handshake
    for (int point = 0; point < 5; point++) begin
      value = model::random32();
      background_access(1'b1, ADDR_ROW_BASE, value);
      while (host_phase == 0) @(negedge reg_clk);
      case (point)
        0: #(3.0);
        1: begin
          @(posedge reg_clk);
          #(3.0);
        end
        2: begin
          repeat (2) @(posedge reg_clk);
          #(3.0);
        end
        3: begin
          while (host_phase < 2) @(negedge reg_clk);
          #(1.0);
        end
        default: begin
          while (host_phase < 3) @(negedge reg_clk);
          #(1.0);
        end
      endcase
      reg_reset_assert();
      wait_background();
      reg_reset_release();
      reg_expect(ADDR_DIM_ENABLE, {24'h0, host_enable});
      wait_writes_settled();
      cycles(model::random_between(10, 40));
    end

    // Read cut after its acknowledge
    background_access(1'b0, ADDR_GROUPS_IN, '0);
    while (host_phase < 2) @(negedge reg_clk);
    #(1.0);
    reg_reset_assert();
    wait_background();
    reg_reset_release();
    reg_expect_count(ADDR_ROWS_IN);
    cycles(50);
    drain(32);
    expect_idle_registers();
  endtask

  task automatic test_reg_write();
    setup(8'hff);
    reg_store(ADDR_ROW_BASE, 32'h1234_5678);
    ready_mode = READY_HIGH;
    key_gap_percent = 0;
    key_kind = KEYS_UNIFORM;
    cycles(40);
    repeat (6) begin
      write_enable(model::random32());
      cycles(model::random_between(5, 30));
      reg_store(ADDR_ROW_BASE, model::random32());
      cycles(model::random_between(5, 30));
    end
    write_enable(8'hff);
    cycles(40);
    drain(32);
    expect_idle_registers();
  endtask

  task automatic test_enables();
    int unsigned zeros [DIMS];
    setup(8'h00);
    for (int d = 0; d < DIMS; d++) zeros[d] = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    key_gap_percent = 30;

    // No dimension enabled
    model::single_dims = 8'h00;
    key_kind = KEYS_SINGLE;
    cycles(60);
    drain(16);

    // One dimension at a time
    for (int d = 0; d < DIMS; d++) begin
      write_enable(8'h01 << d);
      model::single_dims = 8'h01 << d;
      ready_mode = READY_RANDOM;
      key_kind = KEYS_SINGLE;
      cycles(50);
      drain(16);
    end

    // Disabled dimensions get no request, and these groups never conflict.
    expect_replays(zeros);
    expect_counters();
  endtask

  task automatic test_registers();
    int unsigned expected [DIMS];
    logic [7:0] unmapped_writes [8];
    logic [7:0] unmapped_reads [11];
    bit measure;
    unmapped_writes = '{8'h01, 8'h03, 8'h05, 8'h06, 8'h0c, 8'h40, 8'h80, 8'h84};
    unmapped_reads = '{8'h01, 8'h02, 8'h07, 8'h0c, 8'h11, 8'h1a, 8'h1c, 8'h23, 8'h40, 8'h80, 8'hfc};

    // Reset values
    reg_expect(ADDR_DIM_ENABLE, 0);
    reg_expect(ADDR_ROW_BASE, 0);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_ROWS_IN, 0);
    reg_expect(ADDR_ROWS_OUT, 0);
    reg_expect(ADDR_GROUPS_IN, 0);
    for (int d = 0; d < DIMS; d++) expected[d] = 0;
    expect_replays(expected);

    // Read and write registers
    setup(8'h00);
    reg_store(ADDR_DIM_ENABLE, 32'hffff_ff5a);
    reg_expect(ADDR_DIM_ENABLE, 32'h5a);
    reg_store(ADDR_ROW_BASE, 32'hffff_fff8);
    reg_expect(ADDR_ROW_BASE, 32'hffff_fff8);

    // Replays of one group, enabled dimensions only
    for (int d = 0; d < DIMS; d++) model::hot_bank[d] = (3 * d + 1) % 16;
    queue_group(model::make_group(KEYS_HOT, write_open(), measure), 1'b0);
    drain(24);
    for (int d = 0; d < DIMS; d++) expected[d] = d == 1 || d == 3 || d == 4 || d == 6 ? 3 : 0;
    expect_replays(expected);
    reg_store(ADDR_REPLAYS + 8'h04, 32'hffff_ffff);
    reg_store(ADDR_REPLAYS + 8'h08, 32'hffff_ffff);
    reg_expect(ADDR_REPLAYS + 8'h04, 3);
    reg_expect(ADDR_REPLAYS + 8'h08, 0);

    // Counters after known traffic
    key_gap_percent = 0;
    key_kind = KEYS_UNIFORM;
    cycles(24);
    drain(24);
    expect_counters();
    reg_expect(ADDR_ROW_BASE, model_row_next);

    // Unmapped and unaligned addresses
    foreach (unmapped_writes[i]) reg_store(unmapped_writes[i], 32'hffff_ffff);
    foreach (unmapped_reads[i]) reg_expect(unmapped_reads[i], 0);
    reg_expect(ADDR_DIM_ENABLE, 32'h5a);
    reg_expect(ADDR_ROW_BASE, model_row_next);

    // Read-only registers
    reg_store(ADDR_STATUS, 32'hffff_ffff);
    reg_store(ADDR_ROWS_IN, 32'h0);
    reg_store(ADDR_ROWS_OUT, 32'h0);
    reg_store(ADDR_GROUPS_IN, 32'h0);
    reg_expect(ADDR_STATUS, 0);
    expect_counters();

    // Status with a group held and a load waiting
    ready_mode = READY_LOW;
    queue_group(model::passing_group(), 1'b0);
    cycles(30);
    reg_expect(ADDR_STATUS, 1);
    queue_load(0, model::region[0][0], model::dense_word());
    cycles(10);
    reg_expect(ADDR_STATUS, 3);
    ready_mode = READY_HIGH;
    wait_loads();
    drain(16);
    reg_expect(ADDR_STATUS, 0);
    expect_counters();
  endtask

  task automatic test_load_reset();
    int dims [24];
    int words [24];
    int unsigned loads_start;
    setup(8'hff);

    // Burst cut by a core reset
    for (int i = 0; i < 24; i++) begin
      bit taken;
      dims[i] = i % DIMS;
      do begin
        words[i] = model::region[dims[i]][model::random_below(REGION_WORDS)];
        taken = 1'b0;
        for (int k = 0; k < i; k++) taken |= dims[k] == dims[i] && words[k] == words[i];
      end while (taken);
      queue_load(dims[i], words[i], ~model::words[dims[i]][words[i]]);
    end
    loads_start = loads_accepted;
    while (loads_accepted - loads_start < 14) cycles(1);
    core_reset_pulse(10);
    cycles(20);
    write_enable(8'hff);
    ready_mode = READY_HIGH;

    // Words that must have been kept
    for (int i = 0; i < 24; i++) begin
      if (model::known[dims[i]][words[i]]) queue_probe(dims[i], words[i]);
    end
    wait_groups_sent();

    // Reload what may have been lost
    for (int i = 0; i < 24; i++) begin
      if (!model::known[dims[i]][words[i]]) queue_load(dims[i], words[i], model::dense_word() ^ model::random64());
    end
    wait_loads();
    for (int i = 0; i < 24; i++) queue_probe(dims[i], words[i]);
    wait_groups_sent();
    drain(16);
    expect_counters();
  endtask

  task automatic random_traffic(longint stop);
    while (cycle < stop) begin
      key_gap_percent = model::random_below(3) == 0 ? model::random_between(20, 90) : 0;
      case (model::random_below(8))
        0: key_kind = KEYS_HOT;
        1: key_kind = KEYS_PAIR;
        default: key_kind = KEYS_UNIFORM;
      endcase
      if (model::random_below(5) == 0) ready_mode = READY_LOW;
      else if (model::random_below(4) == 0) ready_mode = READY_AFTER_VALID;
      else begin
        ready_mode = READY_RANDOM;
        ready_percent = model::random_between(20, 100);
      end
      cycles(model::random_between(30, 150));
    end
    key_kind = KEYS_OFF;
    ready_mode = READY_HIGH;
  endtask

  bit load_owner = 1'b0;

  task automatic random_loads(longint stop);
    int dim;
    while (cycle < stop) begin
      cycles(model::random_between(150, 500));
      if (cycle >= stop) break;
      while (write_open()) cycles(1);
      load_owner = 1'b1;
      repeat (model::random_between(1, 6)) begin
        dim = model::random_below(DIMS);
        queue_load(dim, model::region[dim][model::random_below(REGION_WORDS)], model::dense_word());
      end
      wait_loads();
      load_owner = 1'b0;
    end
  endtask

  // A load waits for open register writes and the other way round, so that a passing row of a group in a write window stays passing.
  task automatic random_registers(longint stop);
    int choice;
    logic [31:0] value;
    while (cycle < stop) begin
      choice = model::random_below(100);
      if (choice < 30) reg_expect_count(model::random_below(3) == 0 ? ADDR_ROWS_OUT : model::random_below(2) == 0 ? ADDR_ROWS_IN : ADDR_GROUPS_IN);
      else if (choice < 45) begin
        reg_read(ADDR_STATUS, value);
        if (value[31:2] != 0) fail($sformatf("STATUS reads %h", value));
      end else if (choice < 55) reg_expect(ADDR_DIM_ENABLE, {24'h0, host_enable});
      else if (choice < 60) reg_expect(8'h20 + 8'(model::random_below(8) * 4) + 8'(model::random_between(1, 3)), 0);
      else begin
        while (load_owner || load_valid || load_queue.size() != 0) cycles(1);
        write_prepare = 1'b1;
        if (choice < 80) write_enable(model::random32());
        else reg_store(ADDR_ROW_BASE, model::random32());
      end
    end
  endtask

  task automatic test_random();
    longint stop;
    setup(8'hff);
    reg_store(ADDR_ROW_BASE, model::random32());
    stop = cycle + 3000;
    fork
      random_traffic(stop);
      random_loads(stop);
      random_registers(stop);
    join
    drain(64);
    expect_idle_registers();
  endtask

  // Run
  initial begin : main
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    model::clear(seed);
    power_up();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "hotbank": test_hotbank();
      "backpressure": test_backpressure();
      "loadkey": test_loadkey();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reg_write": test_reg_write();
      "enables": test_enables();
      "registers": test_registers();
      "load_reset": test_load_reset();
      "random": test_random();
      default: fatal($sformatf("unknown test %s", test));
    endcase
    drain(32);
    if (pending.size() != 0) fail("groups left at the end");
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) $display("BENCH FAIL with %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
