--- a/model/rcw_model.py
+++ b/model/rcw_model.py
@@ -265,6 +265,63 @@
     return [(frame >> (BANK_WIDTH * s)) & ((1 << BANK_WIDTH) - 1) for s in range(SLICES)]
 
 
+# Registers that the DATA_LOST flag depends on
+
+REG_CONFIG = 0x000
+REG_STATUS = 0x004
+REG_STEP_COUNT = 0x010
+REG_RAW_COUNT = 0x028
+REG_DROP_COUNT = 0x02C
+REG_DISCARD_COUNT = 0x030
+DATA_LOST_BIT = 5
+
+
+def clears_data_lost(address):
+    # Registers are decoded on the word address, so a byte address inside a counter clears it too
+    return (address & 0xFFC) in (REG_DROP_COUNT, REG_DISCARD_COUNT)
+
+
+def status_word(port_enable, isolate, cube_reset, pwr_down_ack, cube_idle, data_lost, steps=4):
+    fields = (port_enable, isolate, cube_reset, pwr_down_ack, cube_idle, data_lost)
+    return (steps << 8) | sum(int(bool(value)) << bit for bit, value in enumerate(fields))
+
+
+# DATA_LOST flag, one step per axi_clk edge
+
+class DataLost:
+    """STATUS bit 5: set by a dropped-beat or discarded-block increment, cleared by a counter write."""
+
+    def __init__(self):
+        self.value = False
+
+    def reset(self):
+        self.value = False
+
+    def edge(self, drop=0, discard=0, write_address=None):
+        for increment in (drop, discard):
+            if not 0 <= increment <= 2:
+                raise ValueError(f"a counter increment is 0 to 2, not {increment}")
+        # An increment at the edge of a clearing write wins, so no loss goes unseen
+        if drop or discard:
+            self.value = True
+        elif write_address is not None and clears_data_lost(write_address):
+            self.value = False
+        return self.value
+
+
+def data_lost_trace(edges):
+    """Flag after each axi_clk edge; an edge is (drop, discard, write address or None, AXI reset)."""
+    flag = DataLost()
+    values = []
+    for drop, discard, write_address, in_reset in edges:
+        if in_reset:
+            flag.reset()
+            values.append(flag.value)
+        else:
+            values.append(flag.edge(drop, discard, write_address))
+    return values
+
+
 # Sample beats
 
 def beat_bin(range_block, beat):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -344,6 +344,83 @@
                                      (name, index))
 
 
+class DataLostTest(unittest.TestCase):
+
+    def setUp(self):
+        self.flag = model.DataLost()
+
+    def test_reset_value(self):
+        self.assertFalse(self.flag.value)
+        self.assertEqual(model.status_word(0, 1, 1, 1, 0, self.flag.value), 0x40E)
+        self.assertEqual(model.status_word(0, 1, 1, 1, 0, True), 0x42E)
+        self.assertEqual(model.status_word(1, 0, 0, 0, 1, True, steps=6), 0x631)
+
+    def test_set_by_each_increment(self):
+        for drop, discard in ((1, 0), (2, 0), (0, 1), (0, 2), (2, 2)):
+            self.flag.reset()
+            self.assertFalse(self.flag.edge())
+            self.assertTrue(self.flag.edge(drop, discard), (drop, discard))
+            self.assertTrue(self.flag.edge())
+
+    def test_cleared_by_either_counter(self):
+        for address in (model.REG_DROP_COUNT, model.REG_DISCARD_COUNT, 0x02D, 0x033):
+            self.flag.edge(drop=1)
+            self.assertFalse(self.flag.edge(write_address=address), hex(address))
+            self.assertFalse(self.flag.edge())
+
+    def test_other_writes_keep_it(self):
+        others = [model.REG_CONFIG, model.REG_STATUS, model.REG_RAW_COUNT, 0x034, 0x02B]
+        others += [model.REG_STEP_COUNT + 4 * step for step in range(6)]
+        self.flag.edge(discard=1)
+        for address in others:
+            self.assertTrue(self.flag.edge(write_address=address), hex(address))
+        self.flag.edge(write_address=model.REG_DROP_COUNT)
+        for address in others:
+            self.assertFalse(self.flag.edge(write_address=address), hex(address))
+
+    def test_increment_at_the_clearing_edge(self):
+        for kind in ("drop", "discard"):
+            for address in (model.REG_DROP_COUNT, model.REG_DISCARD_COUNT):
+                for before in (False, True):
+                    self.flag.reset()
+                    if before:
+                        self.flag.edge(drop=1)
+                    self.assertTrue(self.flag.edge(write_address=address, **{kind: 1}), (kind, hex(address)))
+                    self.assertTrue(self.flag.edge())
+
+    def test_write_one_edge_either_side(self):
+        # Write at I - 1: cleared, then set again. Write at I + 1: set, then cleared.
+        trace = model.data_lost_trace([(1, 0, None, False), (0, 0, model.REG_DISCARD_COUNT, False),
+                                       (0, 1, None, False), (0, 0, None, False),
+                                       (0, 0, model.REG_DROP_COUNT, False), (0, 0, None, False)])
+        self.assertEqual(trace, [True, False, True, True, False, False])
+
+    def test_axi_reset(self):
+        trace = model.data_lost_trace([(2, 0, None, False), (0, 0, None, True), (0, 1, None, True),
+                                       (0, 0, None, False), (0, 1, None, False)])
+        self.assertEqual(trace, [True, False, False, False, True])
+
+    def test_rejects_bad_increments(self):
+        for drop, discard in ((3, 0), (0, 3), (-1, 0)):
+            with self.assertRaises(ValueError):
+                self.flag.edge(drop, discard)
+
+    def test_random_against_counters(self):
+        # The flag is set exactly when a counter cleared by the last clearing write has counted
+        rng = random.Random(41)
+        drops = discards = 0
+        for _ in range(5000):
+            drop = rng.choice((0, 0, 0, 1, 2))
+            discard = rng.choice((0, 0, 0, 0, 1, 2))
+            address = rng.choice((None, None, None, model.REG_DROP_COUNT, model.REG_DISCARD_COUNT,
+                                  model.REG_RAW_COUNT, model.REG_CONFIG))
+            if address is not None and model.clears_data_lost(address):
+                drops, discards = drop, discard
+            else:
+                drops, discards = drops + drop, discards + discard
+            self.assertEqual(self.flag.edge(drop, discard, address), drops + discards > 0)
+
+
 class CommandLineTest(unittest.TestCase):
 
     def test_block_and_frame(self):
