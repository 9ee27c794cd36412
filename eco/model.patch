diff -Naur a/model/reference/switch_model.py b/model/reference/switch_model.py
--- a/model/reference/switch_model.py
+++ b/model/reference/switch_model.py
@@ -131,7 +131,7 @@
 class Switch:
     def __init__(self, depth=2, limits=(32, 32), older_rule=True, later_rule=True,
                  rotate_start=True, youngest_first=False, latest_slot_first=False,
-                 future_slots=FUTURE_SLOTS):
+                 future_slots=FUTURE_SLOTS, output_enable=ALL_OUTPUTS, enable_writes=()):
         self.depth = depth
         self.future_slots = future_slots
         self.limits = tuple(min(limit, CELL_SLOTS) for limit in limits)
@@ -141,6 +141,18 @@
         self.youngest_first = youngest_first
         self.latest_slot_first = latest_slot_first
 
+        # OUTPUT_ENABLE from release 1.1: its value from reset, and (cycle, value) writes that take effect
+        # for lookups from that cycle on
+        self.output_enable = output_enable
+        self.enable_writes = sorted(enable_writes)
+
+    def enable_at(self, cycle):
+        value = self.output_enable
+        for write_cycle, written in self.enable_writes:
+            if write_cycle <= cycle:
+                value = written
+        return value
+
     def run(self, table, arrivals, drain_slots=400):
         """table[port][vcn] is a 16-bit entry, arrivals are (cycle, port, vcn)."""
         self.ports = [InputPort(n) for n in range(PORTS)]
@@ -194,6 +206,7 @@
     def take(self, table, arrival, port_number, vcn, result):
         result.cells_offered += 1
         valid, cls, bitmap, _ = entry_fields(table[port_number][vcn])
+        bitmap &= self.enable_at(arrival + TAKE_CYCLE)
         if not valid or not bitmap:
             result.dropped_table += 1
             return
diff -Naur a/model/reference/test_model.py b/model/reference/test_model.py
--- a/model/reference/test_model.py
+++ b/model/reference/test_model.py
@@ -1,7 +1,7 @@
 import random
 import sys
 
-from switch_model import CYCLE_NS, PORTS, SLOT_CYCLES, Switch, entry
+from switch_model import CYCLE_NS, PORTS, SLOT_CYCLES, TAKE_CYCLE, Switch, entry
 from traffic import (VCNS, bernoulli_slots, multicast_table, periodic_slots,
                      permutation_table, to_arrivals, with_vcns)
 
@@ -58,6 +58,26 @@
     assert result.dropped_table == 2 and result.cells_taken == 0
 
 
+def test_output_enable_masks_lookups():
+    table = [[entry(0, 0b10010001, 1)] * VCNS for _ in range(PORTS)]
+    result = Switch(output_enable=0b11111110).run(table, [(100, 2, 7)])
+    assert result.clean and result.copies_delivered == 2
+    assert result.expected_per_output[0] == 0 and result.expected_per_output[4] == 1
+
+    masked = Switch(output_enable=0b01101110).run(table, [(100, 2, 7), (300, 2, 7)])
+    assert masked.dropped_table == 2 and masked.cells_taken == 0
+
+
+def test_output_enable_write_keeps_queued_copies():
+    table = [[entry(0, 0b10000000, 1)] * VCNS for _ in range(PORTS)]
+    arrivals = [(slot * SLOT_CYCLES + 3, 3, 0) for slot in range(40)]
+    write_cycle = 20 * SLOT_CYCLES
+    result = Switch(enable_writes=[(write_cycle, 0b01111111)]).run(table, arrivals)
+    masked = sum(1 for arrival, _, _ in arrivals if arrival + TAKE_CYCLE >= write_cycle)
+    assert result.clean and result.dropped_table == masked
+    assert result.copies_delivered == result.cells_taken == len(arrivals) - masked
+
+
 def test_calls_split_over_slots():
     switch = Switch()
     rng = random.Random(4)
