--- a/model/sce_model.py
+++ b/model/sce_model.py
@@ -587,6 +587,59 @@
     return cycles * columns / pairs
 
 
+# REGISTERS
+# Address: name, access and reset value. ID's reset value follows COLUMNS (id_value).
+REGISTERS = {
+    0x000: ("ID", "RO", None),
+    0x004: ("CONFIG", "RW", 0),
+    0x008: ("CTRL", "RW", 0),
+    0x00C: ("STATUS", "RO", 0),
+    0x010: ("IRQ_STATUS", "W1C", 0),
+    0x014: ("IRQ_ENABLE", "RW", 0),
+    0x018: ("BLOCK_COUNT", "RO", 0),
+    0x01C: ("LAST_TRAILER", "RO", 0),
+    0x020: ("LAST_CYCLES", "RO", 0),
+}
+LINK_FIFO_DEPTH = 4
+LAST_CYCLES_MAX = 0xFFFFF
+BLOCKS_IN_FLIGHT = 17
+
+
+def id_value(columns):
+    check_columns(columns)
+    return 0x5CE00000 | (columns << 4) | LINK_FIFO_DEPTH
+
+
+def block_cycles(header_edge, trailer_edge):
+    """clk cycles from the edge that takes a block header to the edge that takes its trailer, both counted."""
+    if trailer_edge <= header_edge:
+        raise ScenarioError(f"trailer at edge {trailer_edge} does not follow its header at edge {header_edge}")
+    return min(trailer_edge - header_edge + 1, LAST_CYCLES_MAX)
+
+
+def last_cycles(events):
+    """LAST_CYCLES after each trailer, from a trace of (edge, event) with event "header" (block header taken on
+    the input stream), "trailer" (trailer taken on the output stream) or "reset" (compute reset). Blocks end in
+    the order they start, and a compute reset loses every block in flight and sets the value to 0."""
+    starts = []
+    values = []
+    for edge, event in events:
+        if event == "header":
+            starts.append(edge)
+            if len(starts) > BLOCKS_IN_FLIGHT:
+                raise ScenarioError(f"{len(starts)} blocks in flight at edge {edge}, over {BLOCKS_IN_FLIGHT}")
+        elif event == "trailer":
+            if not starts:
+                raise ScenarioError(f"trailer at edge {edge} with no block in flight")
+            values.append(block_cycles(starts.pop(0), edge))
+        elif event == "reset":
+            starts.clear()
+            values.append(0)
+        else:
+            raise ValueError(f"unknown event {event!r}")
+    return values
+
+
 # CASE FILES
 def read_hex(path, count):
     lines = [line.strip() for line in path.read_text().split() if line.strip()]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -440,6 +440,47 @@
     assert model.estimate_block_cycles(2000, 120, 2) == 32000 + 432 + 240 + 20
 
 
+# REGISTERS
+def test_register_map():
+    assert model.REGISTERS[0x020] == ("LAST_CYCLES", "RO", 0)
+    assert [name for name, _, _ in model.REGISTERS.values()][-2:] == ["LAST_TRAILER", "LAST_CYCLES"]
+    assert all(address % 4 == 0 for address in model.REGISTERS)
+    assert model.id_value(2) == 0x5CE00024
+    assert model.id_value(4) == 0x5CE00044
+
+
+def test_last_cycles_overlapping_blocks():
+    events = [(100, "header"), (103, "header"), (110, "header"), (500, "trailer"), (501, "trailer"),
+              (640, "header"), (700, "trailer"), (1000, "trailer")]
+    assert model.last_cycles(events) == [401, 399, 591, 361]
+
+
+def test_last_cycles_saturation():
+    limit = model.LAST_CYCLES_MAX
+    events = [(0, "header"), (150, "header"), (300, "header"), (450, "header"), (0x80000, "header"),
+              (0x100010, "trailer"), (150 + 0xFFFFD, "trailer"), (300 + 0xFFFFE, "trailer"),
+              (450 + 0xFFFFF, "trailer"), (450 + 0xFFFFF + 200, "trailer")]
+    assert model.last_cycles(events) == [limit, 0xFFFFE, 0xFFFFF, limit, 0x8028A]
+    assert model.block_cycles(7, 7 + 2 ** 21) == limit
+    assert model.block_cycles(7, 8) == 2
+
+
+def test_last_cycles_reset_loses_blocks_in_flight():
+    events = [(10, "header"), (20, "header"), (50, "trailer"), (60, "reset"), (70, "header"), (90, "trailer")]
+    assert model.last_cycles(events) == [41, 0, 21]
+
+
+def test_last_cycles_trace_errors():
+    for events in ([(5, "trailer")], [(5, "header"), (5, "trailer")],
+                   [(edge, "header") for edge in range(model.BLOCKS_IN_FLIGHT + 1)]):
+        try:
+            model.last_cycles(events)
+        except model.ScenarioError:
+            continue
+        raise AssertionError(f"{events[:3]} was accepted")
+    assert model.last_cycles([(edge, "header") for edge in range(model.BLOCKS_IN_FLIGHT)]) == []
+
+
 # COMMITTED CASES
 def test_committed_cases_match_model():
     folder = cases.CASE_FOLDER
