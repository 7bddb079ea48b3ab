Change order: the bench takes +revision=xor, and the remap run

diff -ruN a/tb/kirtle_bsf_tb.sv b/tb/kirtle_bsf_tb.sv
--- a/tb/kirtle_bsf_tb.sv
+++ b/tb/kirtle_bsf_tb.sv
@@ -11,6 +11,8 @@
   localparam int CONFLICT_LATENCY_LIMIT = 64;
   localparam int MIXED_BURSTS = 400;
   localparam int LATE_GROUPS = 64;
+  localparam int REMAP_GROUPS = 48;
+  localparam int LAYOUT_WORDS = 16;
   // Pool depth of the plan
   localparam int POOL_ENTRIES = 16;
   localparam int POOL_SETTLED = 10;
@@ -193,6 +195,7 @@
     static logic [7:0] single_dims;
     static int spread_offset;
     static logic [31:0] random_state;
+    static bit bank_xor;
 
     static function void fatal(string message);
       $display("ERROR at %0.3f ns: %s", $realtime, message);
@@ -265,6 +268,16 @@
       return known[dim][key[16:6]];
     endfunction
 
+    // Bank mapping of the revision under test
+    static function logic [3:0] bank_of(logic [16:0] key);
+      return bank_xor ? key[8:5] ^ key[12:9] : key[8:5];
+    endfunction
+
+    // Key bits 8:5 that put a key of this word's row into the bank
+    static function int bank_field(int word, int bank);
+      return bank_xor ? bank ^ ((word >> 3) & 15) : bank;
+    endfunction
+
     // Keys
     static function logic [16:0] key_of(int word, int bit_index);
       logic [10:0] word_bits;
@@ -286,9 +299,12 @@
 
     static function logic [16:0] bank_key(int dim, int bank);
       int word;
+      int field;
       for (int attempt = 0; attempt < 256; attempt++) begin
-        word = region[dim][random_below(REGION_ROWS) * 8 + bank / 2];
-        if (known[dim][word]) return key_of(word, (bank % 2) * 32 + random_below(32));
+        word = region[dim][random_below(REGION_ROWS) * 8];
+        field = bank_field(word, bank);
+        word += field / 2;
+        if (known[dim][word]) return key_of(word, (field % 2) * 32 + random_below(32));
       end
       fatal($sformatf("no loaded word for bank %0d of dimension %0d", bank, dim));
       return '0;
@@ -309,7 +325,7 @@
       logic [3:0] bank_bits;
       key = 17'(random32());
       bank_bits = bank[3:0];
-      key[8:5] = bank_bits;
+      key[8:5] = bank_bits ^ (bank_xor ? key[12:9] : 4'h0);
       return key;
     endfunction
 
@@ -360,6 +376,34 @@
       return keys;
     endfunction
 
+    // Keys of a dimension from four of region rows 0 to 4, the base row and the rows one of key
+    // bits 9 to 12 away from it, so their bits 12:9 differ. Where shared_bits is set the keys
+    // share bits 8:5 and meet in one bank of the base revision only, otherwise they meet in one
+    // bank of the revised one only.
+    static function keys_t remap_group(bit shared_bits, int shared_bank [DIMS]);
+      keys_t keys;
+      int rows [5];
+      int other;
+      int pick;
+      int word;
+      int field;
+      for (int d = 0; d < DIMS; d++) begin
+        for (int r = 0; r < 5; r++) rows[r] = r;
+        for (int r = 4; r > 0; r--) begin
+          pick = random_below(r + 1);
+          other = rows[r];
+          rows[r] = rows[pick];
+          rows[pick] = other;
+        end
+        for (int r = 0; r < ROWS; r++) begin
+          word = region[d][rows[r] * 8];
+          field = shared_bits ? shared_bank[d] : shared_bank[d] ^ ((word >> 3) & 15);
+          keys[r][d] = key_of(word + field / 2, (field % 2) * 32 + random_below(32));
+        end
+      end
+      return keys;
+    endfunction
+
     // Every key of a dimension in its crowded bank
     static function keys_t crowd_group(int crowded [DIMS]);
       keys_t keys;
@@ -401,6 +445,16 @@
       return keys;
     endfunction
 
+    // Bit bit_index of four loaded words of one dimension, one row each, with the other
+    // dimensions passing. The remap run loads each run of four words into four different banks.
+    static function keys_t layout_group(int dim, int words [LAYOUT_WORDS], int first, int bit_index);
+      keys_t keys;
+      for (int r = 0; r < ROWS; r++) begin
+        for (int d = 0; d < DIMS; d++) keys[r][d] = d == dim ? key_of(words[first + r], bit_index) : valued_key(d, 1'b1, -1);
+      end
+      return keys;
+    endfunction
+
     // Four bits of a word, one row each, with the other dimensions passing.
     static function keys_t probe_group(int dim, int word, int part);
       keys_t keys;
@@ -668,7 +722,7 @@
       taken = '0;
       for (int b = 0; b < 16; b++) losers[b] = 0;
       for (int r = 0; r < ROWS; r++) begin
-        bank = int'(keys[r][d][8:5]);
+        bank = int'(model::bank_of(keys[r][d]));
         if (pool_waiting[d][bank] > 0 || taken[bank]) begin
           losers[bank]++;
           pool_replays[d]++;
@@ -1816,6 +1870,93 @@
     expect_counters();
   endtask
 
+  // Keys that meet in one bank in one revision and spread over four banks in the other, then a
+  // load burst that reaches every bank pair in both half orders of the revised layout
+  task automatic test_remap();
+    int shared [DIMS];
+    int unsigned expected [DIMS];
+    int unsigned start_count [DIMS];
+    logic [31:0] value;
+    int unsigned groups_start;
+    int unsigned count;
+    int unsigned growth;
+    bit spreads;
+    int words [DIMS][LAYOUT_WORDS];
+    int high;
+    int pair;
+    setup(8'hff);
+    ready_mode = READY_HIGH;
+    for (int d = 0; d < DIMS; d++) begin
+      shared[d] = model::random_below(16);
+      expected[d] = 0;
+    end
+
+    // One group of each kind at idle
+    queue_group(model::remap_group(1'b1, shared), 1'b0);
+    drain(24);
+    for (int d = 0; d < DIMS; d++) expected[d] += model::bank_xor ? 0 : 3;
+    expect_replays(expected);
+    queue_group(model::remap_group(1'b0, shared), 1'b0);
+    drain(24);
+    for (int d = 0; d < DIMS; d++) expected[d] += model::bank_xor ? 3 : 0;
+    expect_replays(expected);
+
+    // Back-to-back streams of each kind
+    // A stream that spreads is taken one group a cycle and never replays. One that meets in a
+    // bank replays three or four lookups a group, as in the hot-bank run.
+    for (int kind = 0; kind < 2; kind++) begin
+      spreads = (kind == 0) == model::bank_xor;
+      for (int d = 0; d < DIMS; d++) start_count[d] = expected[d];
+      groups_start = groups_in;
+      key_edges.delete();
+      repeat (REMAP_GROUPS) queue_group(model::remap_group(kind == 0, shared), 1'b0);
+      wait_groups_sent();
+      drain(64);
+      count = groups_in - groups_start;
+      if (count != REMAP_GROUPS) fail($sformatf("%0d groups of %0d taken", count, REMAP_GROUPS));
+      if (spreads) begin
+        for (int i = 1; i < key_edges.size(); i++) begin
+          if (key_edges[i] != key_edges[i - 1] + 1) fail($sformatf("group %0d of a spread stream taken in cycle %0d after %0d", i, key_edges[i], key_edges[i - 1]));
+        end
+      end
+      for (int d = 0; d < DIMS; d++) begin
+        reg_read(ADDR_REPLAYS + 8'(4 * d), value);
+        growth = value - start_count[d];
+        if (spreads && growth != 0) fail($sformatf("REPLAYS%0d grew by %0d over %0d groups that spread", d, growth, count));
+        if (!spreads && (growth < 3 * count || growth > 4 * count)) fail($sformatf("REPLAYS%0d grew by %0d over %0d groups in one bank", d, growth, count));
+        expected[d] = value;
+      end
+    end
+
+    // Load burst across bits 12:9
+    // Word t of a dimension has load_addr[6:3] = t, so its halves swap when t is odd, and its
+    // revised bank pair load_addr[2:0] ^ load_addr[6:4] runs through all eight for each order.
+    // Words 4k to 4k + 3 take two neighbouring pairs in both orders, four banks in all.
+    for (int d = 0; d < DIMS; d++) begin
+      high = model::random_below(16);
+      for (int t = 0; t < LAYOUT_WORDS; t++) begin
+        pair = (t / 2 + d) % 8;
+        words[d][t] = high * 128 + t * 8 + (pair ^ (t / 2));
+      end
+    end
+    load_edges.delete();
+    for (int d = 0; d < DIMS; d++) begin
+      for (int t = 0; t < LAYOUT_WORDS; t++) queue_load(d, words[d][t], model::random64());
+    end
+    wait_loads();
+    check_burst(DIMS * LAYOUT_WORDS);
+
+    // Every bit of every loaded word
+    for (int d = 0; d < DIMS; d++) begin
+      for (int first = 0; first < LAYOUT_WORDS; first += ROWS) begin
+        for (int b = 0; b < 64; b++) queue_group(model::layout_group(d, words[d], first, b), 1'b0);
+      end
+      wait_groups_sent();
+    end
+    drain(32);
+    expect_counters();
+  endtask
+
   task automatic random_traffic(longint stop);
     while (cycle < stop) begin
       key_gap_percent = model::random_below(3) == 0 ? model::random_between(20, 90) : 0;
@@ -1892,10 +2033,14 @@
   // Run
   initial begin : main
     string test;
+    string revision;
     int seed;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 0;
+    if (!$value$plusargs("revision=%s", revision)) revision = "base";
+    if (revision != "base" && revision != "xor") fatal($sformatf("unknown revision %s", revision));
     model::clear(seed);
+    model::bank_xor = revision == "xor";
     power_up();
     case (test)
       "workload": test_workload();
@@ -1910,6 +2055,7 @@
       "registers": test_registers();
       "load_reset": test_load_reset();
       "random": test_random();
+      "remap": test_remap();
       default: fatal($sformatf("unknown test %s", test));
     endcase
     drain(32);
