Change order: reference-model tests of the revised conflicts and layout

diff -ruN a/model/test_bsf_model.py b/model/test_bsf_model.py
--- a/model/test_bsf_model.py
+++ b/model/test_bsf_model.py
@@ -249,3 +249,71 @@
     result = model.CycleModel(pool_depth=16, workload="hot", seed=5).run(3000, warmup=200)
     assert result.rows_per_cycle == pytest.approx(1.0, abs=0.01)
     assert max(result.occupancy) <= 16
+
+
+# Change-order revision
+
+REMAP_ROWS = [0x35, 0x34, 0x37, 0x31]
+
+
+def remap_group(shared_bits, bank):
+    """Dimension 0 keys from rows whose low four bits (key bits 12:9) differ, sharing bits 8:5 or the revised bank."""
+    keys = [make_key(bank if shared_bits else bank ^ row & 0xF, row, lane) for lane, row in enumerate(REMAP_ROWS)]
+    return group_of(keys)
+
+
+@pytest.mark.parametrize("mapping, shared_bits, replays", [
+    ("base", True, 3),
+    ("base", False, 0),
+    ("xor", True, 0),
+    ("xor", False, 3),
+])
+def test_remapped_conflicts_of_a_single_group(mapping, shared_bits, replays):
+    keys = remap_group(shared_bits, bank=6)
+    bsf = model.Filter(mapping)
+    bsf.write_register(model.DIM_ENABLE, 0b1)
+    bsf.accept_group(keys)
+
+    result = model.CycleModel(mapping=mapping, enable=0b1, groups=[keys]).run(30)
+
+    assert bsf.read_register(model.REPLAYS_BASE) == replays
+    assert result.replays[0] == replays
+    assert result.groups_out == 1
+
+
+@pytest.mark.parametrize("mapping, shared_bits", [("base", False), ("xor", True)])
+def test_spread_stream_takes_a_group_a_cycle(mapping, shared_bits):
+    groups = [remap_group(shared_bits, bank) for bank in range(16)] * 3
+    result = model.CycleModel(mapping=mapping, enable=0b1, groups=groups).run(len(groups) + 40)
+
+    assert result.groups_out == len(groups)
+    assert result.replays[0] == 0
+    assert result.dispatch_stalls == {}
+
+
+@pytest.mark.parametrize("mapping, shared_bits", [("base", True), ("xor", False)])
+def test_one_bank_stream_replays_three_or_four(mapping, shared_bits):
+    groups = [remap_group(shared_bits, bank=11)] * 48
+    result = model.CycleModel(mapping=mapping, enable=0b1, groups=groups).run(400)
+
+    assert result.groups_out == len(groups)
+    assert 3 * len(groups) <= result.replays[0] <= 4 * len(groups)
+
+
+def test_revised_layout_of_a_load_burst():
+    bsf = model.Filter("xor")
+    generator = random.Random(11)
+    burst = {}
+    for t in range(16):
+        pair = (t // 2 + 5) % 8
+        burst[9 << 7 | t << 3 | pair ^ t // 2] = (t, pair, generator.getrandbits(64))
+    for address, (_, _, data) in burst.items():
+        bsf.load(0, address, data)
+
+    # Odd t has load_addr[3] set, so its low half is stored in the odd bank of the pair.
+    banks = bsf.bitmaps[0].banks
+    for address, (t, pair, data) in burst.items():
+        low, high = data & 0xFFFFFFFF, data >> 32
+        assert (banks[2 * pair][address >> 3], banks[2 * pair + 1][address >> 3]) == ((high, low) if t % 2 else (low, high))
+        for bit in range(64):
+            assert bsf.bitmaps[0].lookup(address << 6 | bit) == data >> bit & 1
