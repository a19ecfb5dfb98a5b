--- a/model/smem_model.py
+++ b/model/smem_model.py
@@ -20,8 +20,9 @@
 MERGE_COUNT = 0x1C
 STALL_COUNT = 0x20
 ERROR_COUNT = 0x24
+PEAK_ENTRIES = 0x28
 COUNTERS = (LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT)
-ID_PREFIX = 0x534D01
+ID_PREFIX = 0x534D02
 CTRL_RESET = 0x1
 CTRL_ENABLE = 0x1
 CTRL_CLEAR = 0x2
@@ -242,6 +243,7 @@
         self.inflight = []
         self.ctrl = CTRL_RESET
         self.counters = dict.fromkeys(COUNTERS, 0)
+        self.peak = 0
 
     @property
     def in_reset(self):
@@ -285,6 +287,8 @@
         return sum(1 for entry in self.entries if entry[1] is None or entry[1] >= edge)
 
     def _edge(self, edge, inputs, before):
+        if self.ctrl & CTRL_ENABLE:
+            self.peak = max(self.peak, before.entries)
         if before.stall:
             self._count(STALL_COUNT)
         if inputs.mode == RESERVED and not before.stall:
@@ -376,6 +380,8 @@
             return self.ctrl
         if address == STATUS:
             return self.output.status
+        if address == PEAK_ENTRIES:
+            return self.peak
         return self.counters.get(address, 0)
 
     def reg_write(self, address, data):
@@ -384,6 +390,7 @@
             self.ctrl = data & (CTRL_ENABLE | CTRL_GATES)
             if data & CTRL_CLEAR:
                 self.counters = dict.fromkeys(COUNTERS, 0)
+                self.peak = 0
 
 
 class Sequencer:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,7 +5,7 @@
 
 from smem_model import (
     ADDRESS_MASK, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, ERROR_COUNT, ID, IDLE, INDEXED,
-    IRREGULAR_COUNT, LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, RESERVED, ROUND_COUNT, STALL_COUNT,
+    IRREGULAR_COUNT, LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT, STALL_COUNT,
     STATUS, WORD_MASK, Inputs, Sequencer, SmemModel, select_rounds,
 )
 
@@ -123,9 +123,11 @@
     def clear_counters(self):
         self.write(CTRL, self.model.ctrl | CTRL_CLEAR)
 
-    def read_counters(self):
-        return {a: self.read(a) for a in (LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT,
-                                          STALL_COUNT, ERROR_COUNT)}
+    def read_counters(self, peak=True):
+        addresses = [LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT]
+        if peak:
+            addresses.append(PEAK_ENTRIES)
+        return {a: self.read(a) for a in addresses}
 
     def note(self, **fields):
         self.notes.setdefault(self.cycle, {}).update(fields)
@@ -472,6 +474,19 @@
             present_kind(t, kind)
 
 
+LANE_BINS = [1280 + 9 * p for p in range(LANES)]
+
+
+def peak_pair(t):
+    """Take two one-round vectors back to back, which holds two entries at once where the depth allows."""
+    t.indexed(LANE_BINS)
+    t.indexed(LANE_BINS)
+    t.drain()
+    peak = t.read(PEAK_ENTRIES)
+    assert peak == min(2, t.depth)
+    return peak
+
+
 def reset_case(t, delay, length, traffic):
     t.write(CTRL, CTRL_ENABLE | CTRL_GATES)
     t.stream(STREAM_CONTROL, CTRL_ENABLE | CTRL_GATES, CTRL_ENABLE)
@@ -516,6 +531,20 @@
         reset_case(t, delay, 6, waiting)
     reset_case(t, 14, 5, mixed)
 
+    # The reset falls while a pair holds two entries, and one vector follows it.
+    t.clear_counters()
+    peak_pair(t)
+    t.reset(8, 5)
+    t.indexed(LANE_BINS)
+    t.indexed(LANE_BINS)
+    t.drain()
+    assert t.read(PEAK_ENTRIES) == 0
+    assert t.read(CTRL) == CTRL_ENABLE
+    t.indexed(LANE_BINS)
+    t.drain()
+    assert t.read(PEAK_ENTRIES) == 1
+    t.read_counters()
+
 
 def scenario_reg_reset(t):
     t.fill()
@@ -531,9 +560,24 @@
     t.readback()
     t.read_counters()
 
+    # The peak is raised before the register resets, and the traffic under them never has two entries in use.
+    t.clear_counters()
+    peak = peak_pair(t)
+    t.note(stream=(STREAM_CONTROL, CTRL_ENABLE, CTRL_ENABLE))
+    t.mark("reg_reset", True)
+    t.idle(1)
+    t.mark("reg_reset", False)
+    for _ in range(160):
+        present_kind(t, t.rng.choice(("linear", "even", "indexed", "idle")))
+        t.drain()
+    assert t.read(PEAK_ENTRIES) == peak
+    t.read_counters()
+
 
-UNMAPPED = (0x01, 0x02, 0x03, 0x05, 0x0C, 0x0D, 0x0E, 0x11, 0x26, 0x28, 0x2C, 0x40, 0x80, 0x84, 0xC4, 0xFC, 0xFF)
-READ_ONLY = (ID, STATUS, LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT)
+UNMAPPED = (0x01, 0x02, 0x03, 0x05, 0x0C, 0x0D, 0x0E, 0x11, 0x26, 0x29, 0x2A, 0x2B, 0x2C, 0x30, 0x40, 0x68, 0x80,
+            0x84, 0xA8, 0xC4, 0xFC, 0xFF)
+READ_ONLY = (ID, STATUS, LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT,
+             PEAK_ENTRIES)
 
 
 def every_counter_traffic(t, repeat=1):
@@ -550,7 +594,7 @@
     rng = t.rng
     t.fill()
     t.clear_counters()
-    assert t.read(ID) >> 8 == 0x534D01
+    assert t.read(ID) >> 8 == 0x534D02
     t.read(CTRL)
     t.read(STATUS)
     t.read_counters()
@@ -580,6 +624,30 @@
         t.read(CTRL)
         t.read_counters()
 
+    # peak entries
+    t.clear_counters()
+    assert t.read(PEAK_ENTRIES) == 0
+    t.indexed(LANE_BINS)
+    t.drain()
+    assert t.read(PEAK_ENTRIES) == 1
+    t.write(CTRL, CTRL_GATES)
+    t.indexed(LANE_BINS)
+    t.indexed(LANE_BINS)
+    t.drain()
+    assert t.read(PEAK_ENTRIES) == 1
+    t.write(CTRL, CTRL_ENABLE)
+    assert t.read(PEAK_ENTRIES) == 1
+    peak = peak_pair(t)
+    for value in (0, CTRL_CLEAR, 7, WORD_MASK):
+        t.write(PEAK_ENTRIES, value)
+        assert t.read(PEAK_ENTRIES) == peak
+    t.write(CTRL, CTRL_CLEAR)
+    assert t.read(PEAK_ENTRIES) == 0
+    every_counter_traffic(t)
+    assert t.read(PEAK_ENTRIES) == 0
+    t.write(PEAK_ENTRIES, 7)
+    assert t.read(PEAK_ENTRIES) == 0
+
     t.write(CTRL, CTRL_ENABLE)
     t.stream(STREAM_STATUS)
     for _ in range(60):
@@ -639,7 +707,8 @@
             t.indexed(bins, store=ALL)
     t.stream_end()
     t.drain()
-    t.read_counters()
+    # The power run and the release figures use this trace, so it leaves the peak unread.
+    t.read_counters(peak=False)
 
 
 def scenario_mixed(t):
--- a/model/test_smem_model.py
+++ b/model/test_smem_model.py
@@ -6,7 +6,7 @@
 import make_cases
 from smem_model import (
     ADDRESS_MASK, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, ERROR_COUNT, ID, INDEXED, IRREGULAR_COUNT,
-    LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, RESERVED, ROUND_COUNT, STALL_COUNT, STATUS, UNKNOWN,
+    LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT, STALL_COUNT, STATUS, UNKNOWN,
     ArraySequencer, Inputs, Sequencer, SmemModel, merge_groups, perform_in_lane_order, perform_in_rounds, select_rounds,
 )
 
@@ -379,7 +379,7 @@
 
 def test_register_map():
     model, sequencer = started(depth=3)
-    assert sequencer.register(ID) == 0x534D0103
+    assert sequencer.register(ID) == 0x534D0203
     assert sequencer.register(0x0C) == 0
     assert sequencer.register(0xFC) == 0
     sequencer.present(one_bank_rows(3))
@@ -401,6 +401,49 @@
     assert all(sequencer.register(a) == 0 for a in (LINEAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT))
 
 
+def test_peak_entries():
+    model, sequencer = started(depth=3)
+    assert sequencer.register(PEAK_ENTRIES) == 0
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 1
+    sequencer.register(PEAK_ENTRIES, 7)
+    assert sequencer.register(PEAK_ENTRIES) == 1
+
+    # counting off holds the peak
+    sequencer.register(CTRL, 0)
+    for row in range(4):
+        sequencer.present(bins_vector(row))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 1
+    sequencer.register(CTRL, CTRL_ENABLE)
+    for row in range(4):
+        sequencer.present(bins_vector(row))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 2
+
+    # the clear, then the core reset
+    sequencer.register(CTRL, CTRL_CLEAR | CTRL_ENABLE)
+    assert sequencer.register(PEAK_ENTRIES) == 0
+    sequencer.present(bins_vector(0))
+    sequencer.present(bins_vector(1))
+    sequencer.reset_plan = {model.cycle + 2: 0, model.cycle + 8: 1}
+    sequencer.idle(20)
+    assert sequencer.register(PEAK_ENTRIES) == 0
+
+
+def test_peak_entries_follow_status():
+    model, sequencer = started(depth=2)
+    start = model.cycle
+    for row in range(6):
+        sequencer.present(bins_vector(row))
+        sequencer.idle(row % 3)
+    sequencer.drain()
+    counts = [entry["output"].entries for entry in sequencer.log if entry["cycle"] >= start]
+    assert max(counts) == 2
+    assert sequencer.register(PEAK_ENTRIES) == 2
+
+
 def test_case_files_are_current():
     for name in make_cases.SCENARIOS:
         for file_name, text in make_cases.build(name).items():
