--- a/tests/gen_slice_cases.py
+++ b/tests/gen_slice_cases.py
@@ -45,10 +45,12 @@
 
 
 class Case:
+    revision = m.BASE
+
     def __init__(self, name, seed):
         self.name = name
         self.random = random.Random(seed)
-        self.model = m.Slice()
+        self.model = m.Slice(self.revision)
         self.operations = []
         self.records = []
         self.spills = []
@@ -639,15 +641,156 @@
 }
 
 
+# cases of the ECO revision
+
+def saturate(case, key, distance, fillers, events=65540, tail=9):
+    """Events of 0xFFFF to one key in its open pane. The last ones, across the count's and the
+    sum's largest values, are sent distance operations apart, with fillers between them."""
+    case.repeat(key.event(0xFFFF), events - tail, 0)
+    for index in range(tail):
+        if index:
+            for filler in fillers[:distance - 1]:
+                case.event(filler, 1)
+        case.event(key, 0xFFFF)
+
+
+def step_then_event(case):
+    """Events right behind their key's step, each writing back the stack state that the step left
+    in flight, with the later closes checked. With result_ready low, the first close of 62 keys and
+    the key leaves the record buffer one entry short of full, so the key's step at the next close
+    takes the last entry. No other step or marker issues after it, and the key's event lands one to
+    five cycles behind its step, after idle cycles and allocations on free slots."""
+    for window, maxima in ((3, (9, 1, 2, 3, 1, 5, 2, 1)), (8, (90, 1, 2, 3, 4, 5, 6, 7, 8, 9, 1, 50, 2))):
+        for gap in (0, 2):
+            for between in range(4):
+                case.clear(window)
+                key = case.new_key(0)
+                case.ready(READY_LOW, READY_PATTERN)
+                case.event(key, maxima[0])
+                case.fill(range(64, 126))
+                case.close()
+                case.event(key, maxima[1])
+                case.idle(200)
+                case.close()
+                case.idle(gap)
+                for slot in range(1, 1 + between):
+                    case.event(case.new_key(slot), 1)
+                case.event(key, maxima[2])
+                case.idle(20)
+                case.ready(READY_PATTERN, READY_PATTERN)
+                for value in maxima[3:]:
+                    case.close()
+                    case.event(key, value)
+                case.close(window)
+                case.drain()
+
+
+def case_saturate():
+    case = Case("saturate", 21)
+    step_then_event(case)
+    fillers = [case.new_key(slot) for slot in (100, 101, 102)]
+
+    # W = 8: both largest values crossed one and two operations apart, then the saturated pane
+    # through the whole window, with an event right behind each key's step. The second key's
+    # next panes are empty at first, so that only the saturated pane sets its bit.
+    case.clear(8)
+    first = case.new_key(0)
+    second = case.new_key(1)
+    saturate(case, first, 1, fillers)
+    saturate(case, second, 2, fillers)
+    for pane in range(9):
+        case.close()
+        case.event(first, 3 + pane)
+        case.idle(pane % 3)
+        if pane >= 4:
+            case.event(second, 40 - pane)
+    case.close(8)
+
+    # W = 3: three and four operations apart, then a clear while the totals still hold the
+    # saturated pane
+    case.clear(3)
+    third = case.new_key(20)
+    fourth = case.new_key(21)
+    saturate(case, third, 3, fillers)
+    saturate(case, fourth, 4, fillers, events=65538, tail=7)
+    case.close()
+    case.event(third, 7)
+    case.close()
+    case.event(third, 9)
+    case.clear(3)
+    case.event(third, 10)
+    case.event(case.new_key(21), 11)
+    for pane in range(4):
+        case.close()
+        case.event(third, 12 + pane)
+
+    # W = 1: a pane of exactly 65,535 events keeps the bit clear, one more event sets it for
+    # that close alone, and a clear meets an open pane that has saturated. The key's one event
+    # after the clear allocates its slot, and no hit writes the flag again before the close.
+    case.clear(1)
+    exact = case.new_key(30)
+    over = case.new_key(31)
+    case.repeat(exact.event(1), 65535, 0)
+    case.repeat(over.event(1), 65536, 1)
+    case.close()
+    case.event(exact, 2)
+    case.event(over, 3)
+    case.close()
+    late = case.new_key(32)
+    case.repeat(late.event(0x8000), 65536, 1)
+    case.clear(2)
+    case.event(late, 4)
+    case.close()
+    case.close()
+
+    # W = 2: a step of another key between the key's events across both largest values, from a
+    # sweep that waits on a full record buffer while the key's pane fills and then resumes
+    case.clear(2)
+    case.fill()
+    swept = case.holder(0)
+    case.ready(READY_LOW, READY_PATTERN)
+    case.close()
+    case.repeat(swept.event(0xFFFF), 65520, 0)
+    case.ready(READY_PATTERN, READY_PATTERN)
+    for _ in range(20):
+        case.event(swept, 0xFFFF)
+    case.close()
+    case.close()
+    case.event(swept, 6)
+    case.close()
+    case.close(2)
+
+    # W = 3: the window's count and sum past their fields with no pane saturated, each by the
+    # closing pane's carry and by the totals alone, and exact again once the window falls back
+    case.clear(3)
+    wide = case.new_key(40)
+    for events in (35000, 30535, 1, 35000, 35000, 1, 1):
+        case.repeat(wide.event(0xFFFF), events, 0)
+        case.close()
+    case.close(3)
+    return case
+
+
+ECO_CASES = {
+    "saturate": case_saturate,
+}
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "slice"))
+    parser.add_argument("--revision", choices=m.REVISIONS, default=m.BASE,
+                        help="revision whose records the cases expect; the ECO revision adds its own cases")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     args = parser.parse_args()
+    Case.revision = args.revision
+    cases = dict(CASES)
+    if args.revision == m.ECO:
+        cases.update(ECO_CASES)
     folder = Path(args.out)
     folder.mkdir(parents=True, exist_ok=True)
-    for name in args.names or CASES:
-        operations, records, spills = CASES[name]().write(folder)
+    for name in args.names or cases:
+        operations, records, spills = cases[name]().write(folder)
         print("%-10s %6d operations %6d records %6d spills" % (name, operations, records, spills))
 
 
