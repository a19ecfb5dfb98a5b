--- a/model/smem_model.py
+++ b/model/smem_model.py
@@ -22,11 +22,12 @@
 ERROR_COUNT = 0x24
 PEAK_ENTRIES = 0x28
 COUNTERS = (LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT)
-ID_PREFIX = 0x534D02
+ID_PREFIX = 0x534D03
 CTRL_RESET = 0x1
 CTRL_ENABLE = 0x1
 CTRL_CLEAR = 0x2
 CTRL_GATES = 0x4
+CTRL_PEAK_READ_CLEAR = 0x8
 
 # PIPELINE DISTANCES IN EDGES
 FAST_TO_OUTPUT = 8      # P0 to R3
@@ -244,6 +245,7 @@
         self.ctrl = CTRL_RESET
         self.counters = dict.fromkeys(COUNTERS, 0)
         self.peak = 0
+        self.peak_cleared = False   # a clear in this cycle, which is then not counted
 
     @property
     def in_reset(self):
@@ -287,8 +289,9 @@
         return sum(1 for entry in self.entries if entry[1] is None or entry[1] >= edge)
 
     def _edge(self, edge, inputs, before):
-        if self.ctrl & CTRL_ENABLE:
+        if self.ctrl & CTRL_ENABLE and not self.peak_cleared:
             self.peak = max(self.peak, before.entries)
+        self.peak_cleared = False
         if before.stall:
             self._count(STALL_COUNT)
         if inputs.mode == RESERVED and not before.stall:
@@ -381,16 +384,21 @@
         if address == STATUS:
             return self.output.status
         if address == PEAK_ENTRIES:
-            return self.peak
+            peak = self.peak
+            if self.ctrl & CTRL_PEAK_READ_CLEAR:
+                self.peak = 0
+                self.peak_cleared = True
+            return peak
         return self.counters.get(address, 0)
 
     def reg_write(self, address, data):
         assert not self.in_reset
         if address == CTRL:
-            self.ctrl = data & (CTRL_ENABLE | CTRL_GATES)
+            self.ctrl = data & (CTRL_ENABLE | CTRL_GATES | CTRL_PEAK_READ_CLEAR)
             if data & CTRL_CLEAR:
                 self.counters = dict.fromkeys(COUNTERS, 0)
                 self.peak = 0
+                self.peak_cleared = True
 
 
 class Sequencer:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,9 +4,9 @@
 from pathlib import Path
 
 from smem_model import (
-    ADDRESS_MASK, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, ERROR_COUNT, ID, IDLE, INDEXED,
-    IRREGULAR_COUNT, LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT, STALL_COUNT,
-    STATUS, WORD_MASK, Inputs, Sequencer, SmemModel, select_rounds,
+    ADDRESS_MASK, COUNTERS, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, CTRL_PEAK_READ_CLEAR, ERROR_COUNT, ID, IDLE,
+    INDEXED, IRREGULAR_COUNT, LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT,
+    STALL_COUNT, STATUS, WORD_MASK, Inputs, Sequencer, SmemModel, select_rounds,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -487,9 +487,9 @@
     return peak
 
 
-def reset_case(t, delay, length, traffic):
-    t.write(CTRL, CTRL_ENABLE | CTRL_GATES)
-    t.stream(STREAM_CONTROL, CTRL_ENABLE | CTRL_GATES, CTRL_ENABLE)
+def reset_case(t, delay, length, traffic, control=CTRL_ENABLE | CTRL_GATES):
+    t.write(CTRL, control)
+    t.stream(STREAM_CONTROL, control, CTRL_ENABLE)
     t.reset(delay, length)
     traffic()
     random_traffic(t, 30, weights=BUSY)
@@ -531,9 +531,11 @@
         reset_case(t, delay, 6, waiting)
     reset_case(t, 14, 5, mixed)
 
-    # The reset falls while a pair holds two entries, and one vector follows it.
-    t.clear_counters()
+    # The reset falls while a pair holds two entries, and one vector follows it. Clearing reads are on before the
+    # reset and off after it.
+    t.write(CTRL, CTRL_ENABLE | CTRL_CLEAR | CTRL_PEAK_READ_CLEAR)
     peak_pair(t)
+    assert t.read(PEAK_ENTRIES) == 0
     t.reset(8, 5)
     t.indexed(LANE_BINS)
     t.indexed(LANE_BINS)
@@ -543,8 +545,12 @@
     t.indexed(LANE_BINS)
     t.drain()
     assert t.read(PEAK_ENTRIES) == 1
+    assert t.read(PEAK_ENTRIES) == 1
     t.read_counters()
 
+    # clearing reads on when the reset falls
+    reset_case(t, 10, 6, waiting, CTRL_ENABLE | CTRL_GATES | CTRL_PEAK_READ_CLEAR)
+
 
 def scenario_reg_reset(t):
     t.fill()
@@ -561,9 +567,11 @@
     t.read_counters()
 
     # The peak is raised before the register resets, and the traffic under them never has two entries in use.
+    # Clearing reads stay on through the resets.
     t.clear_counters()
     peak = peak_pair(t)
-    t.note(stream=(STREAM_CONTROL, CTRL_ENABLE, CTRL_ENABLE))
+    t.write(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR)
+    t.note(stream=(STREAM_CONTROL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR))
     t.mark("reg_reset", True)
     t.idle(1)
     t.mark("reg_reset", False)
@@ -571,6 +579,8 @@
         present_kind(t, t.rng.choice(("linear", "even", "indexed", "idle")))
         t.drain()
     assert t.read(PEAK_ENTRIES) == peak
+    assert t.read(PEAK_ENTRIES) == 0
+    assert t.read(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR
     t.read_counters()
 
 
@@ -594,7 +604,7 @@
     rng = t.rng
     t.fill()
     t.clear_counters()
-    assert t.read(ID) >> 8 == 0x534D02
+    assert t.read(ID) >> 8 == 0x534D03
     t.read(CTRL)
     t.read(STATUS)
     t.read_counters()
@@ -658,6 +668,46 @@
     t.read(STATUS)
     t.read_counters()
 
+    # clearing reads
+    t.write(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR)
+    assert t.read(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR
+    peak_pair(t)
+    assert t.read(PEAK_ENTRIES) == 0
+    t.indexed(LANE_BINS)
+    t.drain()
+    for address in (ID, CTRL, STATUS) + COUNTERS + UNMAPPED:
+        t.read(address)
+    for value in (0, CTRL_CLEAR, 7, WORD_MASK):
+        t.write(PEAK_ENTRIES, value)
+    assert t.read(PEAK_ENTRIES) == 1
+    assert t.read(PEAK_ENTRIES) == 0
+
+    # clearing read with counting off
+    t.indexed(LANE_BINS)
+    t.drain()
+    t.write(CTRL, CTRL_PEAK_READ_CLEAR)
+    t.indexed(LANE_BINS)
+    t.indexed(LANE_BINS)
+    t.drain()
+    assert t.read(PEAK_ENTRIES) == 1
+    assert t.read(PEAK_ENTRIES) == 0
+    t.indexed(LANE_BINS)
+    t.drain()
+    assert t.read(PEAK_ENTRIES) == 0
+
+    # set together with a clear, then cleared
+    t.write(CTRL, CTRL_ENABLE)
+    peak = peak_pair(t)
+    t.write(CTRL, CTRL_ENABLE | CTRL_CLEAR | CTRL_PEAK_READ_CLEAR)
+    assert t.read(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR
+    assert t.read(PEAK_ENTRIES) == 0
+    peak_pair(t)
+    assert t.read(PEAK_ENTRIES) == 0
+    t.write(CTRL, CTRL_ENABLE | CTRL_GATES)
+    assert t.read(CTRL) == CTRL_ENABLE | CTRL_GATES
+    assert peak_pair(t) == peak
+    assert t.read(PEAK_ENTRIES) == peak
+
 
 PITCH = 61
 ROWS = 18
--- a/model/test_smem_model.py
+++ b/model/test_smem_model.py
@@ -5,9 +5,10 @@
 
 import make_cases
 from smem_model import (
-    ADDRESS_MASK, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, ERROR_COUNT, ID, INDEXED, IRREGULAR_COUNT,
-    LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT, STALL_COUNT, STATUS, UNKNOWN,
-    ArraySequencer, Inputs, Sequencer, SmemModel, merge_groups, perform_in_lane_order, perform_in_rounds, select_rounds,
+    ADDRESS_MASK, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, CTRL_PEAK_READ_CLEAR, ERROR_COUNT, ID, INDEXED,
+    IRREGULAR_COUNT, LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT, STALL_COUNT,
+    STATUS, UNKNOWN, ArraySequencer, Inputs, Sequencer, SmemModel, merge_groups, perform_in_lane_order,
+    perform_in_rounds, select_rounds,
 )
 
 ALL_LANES = 0xFF
@@ -379,7 +380,7 @@
 
 def test_register_map():
     model, sequencer = started(depth=3)
-    assert sequencer.register(ID) == 0x534D0203
+    assert sequencer.register(ID) == 0x534D0303
     assert sequencer.register(0x0C) == 0
     assert sequencer.register(0xFC) == 0
     sequencer.present(one_bank_rows(3))
@@ -432,6 +433,71 @@
     assert sequencer.register(PEAK_ENTRIES) == 0
 
 
+def test_peak_clearing_read():
+    model, sequencer = started(depth=3)
+    sequencer.register(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR | CTRL_GATES)
+    assert sequencer.register(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR | CTRL_GATES
+    sequencer.present(bins_vector(0))
+    sequencer.present(bins_vector(1))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 2
+    assert sequencer.register(PEAK_ENTRIES) == 0
+
+    # other reads and writes leave it
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    for address in (ID, CTRL, STATUS, LINEAR_COUNT, 0x2C):
+        sequencer.register(address)
+    sequencer.register(PEAK_ENTRIES, 0)
+    assert sequencer.register(PEAK_ENTRIES) == 1
+
+    # counting off
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    sequencer.register(CTRL, CTRL_PEAK_READ_CLEAR)
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 1
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 0
+
+    # bit 3 off again
+    sequencer.register(CTRL, CTRL_ENABLE)
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 1
+    assert sequencer.register(PEAK_ENTRIES) == 1
+
+
+def test_peak_clearing_read_cycle():
+    """A read in the first or last cycle of an entry returns the peak before it, and that cycle is not counted."""
+    model, sequencer = started(depth=3)
+    sequencer.register(CTRL, CTRL_ENABLE | CTRL_CLEAR | CTRL_PEAK_READ_CLEAR)
+    for offset, read, after in ((9, 1, 0), (3, 0, 1)):
+        taken = sequencer.present(bins_vector(0))
+        while model.cycle < taken + offset:
+            model.step(Inputs())
+        assert model.output.entries == 1
+        assert model.reg_read(PEAK_ENTRIES) == read
+        sequencer.drain()
+        assert sequencer.register(PEAK_ENTRIES) == after
+
+
+def test_peak_clearing_read_and_resets():
+    model, sequencer = started(depth=3)
+    sequencer.register(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR)
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    sequencer.reset_plan = {model.cycle + 2: 0, model.cycle + 8: 1}
+    sequencer.idle(20)
+    assert sequencer.register(CTRL) == CTRL_ENABLE
+    sequencer.present(bins_vector(0))
+    sequencer.drain()
+    assert sequencer.register(PEAK_ENTRIES) == 1
+    assert sequencer.register(PEAK_ENTRIES) == 1
+
+
 def test_peak_entries_follow_status():
     model, sequencer = started(depth=2)
     start = model.cycle
