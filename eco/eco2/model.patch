--- a/model/cfar_model.py
+++ b/model/cfar_model.py
@@ -298,6 +298,45 @@
     return outputs, events
 
 
+# MAP DONE IN STATUS
+
+MAP_DONE = 1 << 2
+DONE_OVERRUN = 1 << 5
+
+
+def done_status(edges):
+    """STATUS bits 2 and 5 and HIT_COUNT after each hclk edge.
+
+    edges holds one entry for each hclk edge as (count, written, reset): count is the hit count of a map
+    done captured at that edge or None, written the data of a STATUS write whose data phase ends there
+    (0 for none), and reset None, "core" or "bus". Returns (status, hit_count) for each edge.
+    """
+    status = 0
+    hit_count = 0
+    states = []
+    for count, written, reset in edges:
+        if reset == "bus":
+            status = 0
+            hit_count = 0
+            states.append((status, hit_count))
+            continue
+
+        # A map done that finds MAP_DONE set overwrites an unread count. A W1C of bit 2 at the same edge
+        # means that the count was read, so it sets no overrun.
+        captured = count is not None and reset != "core"
+        overrun = captured and bool(status & MAP_DONE) and not written & MAP_DONE
+
+        # events win over a W1C of their own bit
+        status &= ~(written & (MAP_DONE | DONE_OVERRUN))
+        if captured:
+            status |= MAP_DONE
+            hit_count = count
+        if overrun:
+            status |= DONE_OVERRUN
+        states.append((status, hit_count))
+    return states
+
+
 def map_transfers(power, gap_after_row=0):
     transfers = []
     for row, cells in enumerate(np.asarray(power)):
@@ -483,6 +522,44 @@
     checker.expect(events_extra == wanted, "row after the last row gives %s" % (events_extra,))
     checker.expect([beat[1:] for beat in outputs_extra] == expected + expected, "map after an extra row differs")
 
+    # map done and DONE_OVERRUN
+    idle = (None, 0, None)
+    first = (101, 0, None)
+    second = (202, 0, None)
+    both = MAP_DONE | DONE_OVERRUN
+
+    final = done_status([first, idle, second])[-1]
+    checker.expect(final == (both, 202), "second map done with MAP_DONE set gives %s" % (final,))
+
+    final = done_status([first, (None, MAP_DONE, None), second])[-1]
+    checker.expect(final == (MAP_DONE, 202), "map done after a clear gives %s" % (final,))
+
+    for offset in range(-3, 4):
+        edges = [first] + [idle] * 8
+        edges[5] = second
+        edges[5 + offset] = (edges[5 + offset][0], MAP_DONE, None)
+        final = done_status(edges)[-1]
+        wanted = (DONE_OVERRUN, 202) if offset > 0 else (MAP_DONE, 202)
+        checker.expect(final == wanted, "clear of MAP_DONE %+d edges from a map done gives %s" % (offset, final))
+
+    final = done_status([first, second, (303, DONE_OVERRUN, None)])[-1]
+    checker.expect(final == (both, 303), "W1C of bit 5 at an overrun gives %s" % (final,))
+    final = done_status([first, second, (None, DONE_OVERRUN, None)])[-1]
+    checker.expect(final == (MAP_DONE, 202), "W1C of bit 5 gives %s" % (final,))
+    final = done_status([first, second, (303, both, None)])[-1]
+    checker.expect(final == (MAP_DONE, 303), "W1C of bits 2 and 5 at a map done gives %s" % (final,))
+    final = done_status([second, (303, 0, None), (404, 0, None)])[-1]
+    checker.expect(final == (both, 404), "third map done gives %s" % (final,))
+
+    states = done_status([first, second] + [(None, 0, "core")] * 4 + [(303, 0, "core"), idle])
+    checker.expect(states[-1] == (both, 202), "core reset gives %s" % (states[-1],))
+    final = done_status([first, (None, 0, "core"), idle, second])[-1]
+    checker.expect(final == (both, 202), "map done after a core reset with MAP_DONE set gives %s" % (final,))
+
+    states = done_status([first, second, (None, 0, "bus"), (303, 0, "bus"), idle, (404, 0, None)])
+    checker.expect(states[3] == (0, 0), "bus reset gives %s" % (states[3],))
+    checker.expect(states[-1] == (MAP_DONE, 404), "map done after a bus reset gives %s" % (states[-1],))
+
     print("checks %d, mismatches %d" % (checker.checks, checker.failures))
     return checker.failures == 0
 
