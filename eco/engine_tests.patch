--- a/tests/gen_engine_cases.py
+++ b/tests/gen_engine_cases.py
@@ -62,10 +62,12 @@
 
 
 class Case:
+    revision = m.BASE
+
     def __init__(self, name, seed):
         self.name = name
         self.rng = random.Random(seed)
-        self.engine = m.Engine()
+        self.engine = m.Engine(revision=self.revision)
         self.stimulus = []
         self.emit = []
         self.spill = []
@@ -615,15 +617,179 @@
 }
 
 
+# cases of the ECO revision
+
+def beats_of(case, slots):
+    """Slots four to a beat in stream order, the last beat padded with empty slots."""
+    for start in range(0, len(slots), 4):
+        case.beat(slots[start:start + 4])
+
+
+def close_pane(case, quiet=100):
+    """A watermark at the end of the open pane, once the slices' queues have emptied."""
+    case.idle(quiet)
+    case.beat([watermark(case.engine.pane_start + case.engine.pane_length)])
+
+
+def crossing(case, key, fillers, count_gap, sum_gap):
+    """Events of 0xFFFF to key, numbers 65,529 to 65,543 of its pane, each a set number of commands
+    behind the one before at its slice, with events to other keys of the slice between them.
+
+    The 65,536th event finds the count at 65,535 and the 65,538th takes the sum past 2^32 - 1. They
+    follow the event before them by count_gap and sum_gap, and the five after them by 1 to 5.
+    """
+    time = case.engine.pane_start
+    gaps = [1] * 7 + [count_gap, 1, sum_gap, 1, 2, 3, 4, 5]
+    slots = []
+    for gap in gaps:
+        slots += [event(filler, 1 + case.rng.randrange(99), time) for filler in fillers[:gap - 1]]
+        slots.append(event(key, 0xFFFF, time))
+    beats_of(case, slots)
+
+
+def saturate(case):
+    """Pane counts and sums at their largest values on every slice, at W = 8 and then at W = 1."""
+    rng = case.rng
+    length = 1 << 20
+    bulk = 65528
+    case.beat([set_window(8), set_pane_length(length), clear(0)])
+
+    def near(slice_index, slot):
+        return key_at(slice_index, slot, rng.getrandbits(38))
+
+    def small_events(keys):
+        start = case.engine.pane_start
+        beats_of(case, [event(key, 1 + rng.randrange(1000), start + rng.randrange(length)) for key in keys])
+
+    fillers = [[near(slice_index, 120 + index) for index in range(4)] for slice_index in range(8)]
+    bystanders = [near(slice_index, 40 + index) for index in range(3) for slice_index in range(8)]
+
+    # W = 8 on slices 0 to 3: three keys past both largest values, one at exactly 65,535 events
+    first, second, third, exact = (near(slice_index, 10 + slice_index) for slice_index in range(4))
+    small_events(bystanders)
+    case.beat([event(key, 0xFFFF, 0) for key in (first, second, third, exact)], repeat=bulk)
+    for index, key in enumerate((first, second, third)):
+        crossing(case, key, fillers[index], index + 1, index + 2)
+    case.beat([event(exact, 0xFFFF, 1)] * 4)
+    case.beat([event(exact, 0xFFFF, 2)] * 3)
+    close_pane(case)
+
+    # The second key stays silent, so that its records take the bit from the mask alone. The exact
+    # key's window passes 65,535 events by the closing pane, then by the totals alone.
+    for pane, extra in enumerate((1, 2, 1), 1):
+        keys = [first] + ([third] if pane >= 2 else [])
+        small_events(keys + bystanders[:8])
+        beats_of(case, [event(exact, 0xFFFF, case.engine.pane_start)] * extra)
+        close_pane(case)
+
+    # a clear while the totals hold the saturated pane, then the same keys again at W = 1
+    case.beat([set_window(1), clear(0)])
+    small_events([first, second, third, exact] + bystanders[8:])
+
+    # W = 1 on slices 4 to 7: two more crossings, a count stopped by events of 1 whose sum goes on
+    # to 65,536, and exactly 65,535 events of 1
+    fourth, fifth, stopped, full = (near(slice_index, 10 + slice_index) for slice_index in range(4, 8))
+    case.beat([event(fourth, 0xFFFF, 0), event(fifth, 0xFFFF, 0), event(stopped, 1, 0), event(full, 1, 0)],
+              repeat=bulk)
+    crossing(case, fourth, fillers[4], 4, 5)
+    crossing(case, fifth, fillers[5], 5, 1)
+    case.beat([event(stopped, 1, 3), event(stopped, 1, 4), event(full, 1, 3), event(full, 1, 4)], repeat=3)
+    case.beat([event(stopped, 1, 5), event(stopped, 1, 6), event(full, 1, 5)])
+    close_pane(case)
+
+    # the saturated panes leave the window at the next close, and an empty pane frees every key
+    small_events([fourth, fifth, stopped, full, first] + bystanders[:4])
+    close_pane(case)
+    close_pane(case)
+
+
+def saturate_workload(case):
+    """Random traffic at W = 8 around four hot keys on four slices, two of which take one pane past
+    65,535 events and one its sum past 2^32 - 1, with the panes after it short."""
+    rng = case.rng
+    length = 1 << 16
+    pool = random_keys(rng, 200) + [key for group in colliding_keys(rng, 8, 3) for key in group]
+    hot = [key_at(slice_index, rng.randrange(128), rng.getrandbits(38)) for slice_index in rng.sample(range(8), 4)]
+    counts = [0] * len(hot)
+    case.beat([set_window(8), set_pane_length(length), clear(0)])
+
+    def pool_slot():
+        start = case.engine.pane_start
+        choice = rng.random()
+        if choice < 0.02:
+            return event(rng.choice(pool), value(rng), max(0, start - 1 - rng.randrange(length)))
+        if choice < 0.04:
+            return event(rng.choice(pool), value(rng), start + length + rng.randrange(length))
+        return event(rng.choice(pool), value(rng), start + rng.randrange(length))
+
+    def hot_slot(index, time):
+        counts[index] += 1
+        level = 0xFFFF - rng.getrandbits(2) if index == 3 else value(rng)
+        return event(hot[index], level, time)
+
+    def chunk(rates):
+        """One beat of independent slots, then one beat sent two to eight times in a row."""
+        start = case.engine.pane_start
+        case.beat([hot_slot(index, start + rng.randrange(length)) if rng.random() < rate else pool_slot()
+                   for index, rate in enumerate(rates)])
+        repeat = rng.randint(2, 8)
+        chosen = [rng.random() < rate for rate in rates]
+        for index, taken in enumerate(chosen):
+            if taken:
+                counts[index] += repeat - 1
+        time = start + rng.randrange(length)
+        case.beat([hot_slot(index, time) if taken else pool_slot() for index, taken in enumerate(chosen)],
+                  repeat=repeat)
+
+    def pane(beats, rates):
+        counts[:] = [0] * len(hot)
+        sent = case.beats + beats
+        while case.beats < sent:
+            chunk(rates)
+
+    pane(2000, (0.5, 0.5, 0.5, 0.5))
+    close_pane(case, quiet=0)
+
+    # the saturating pane ends once the first and last hot keys are past 65,535 events
+    counts[:] = [0] * len(hot)
+    while min(counts[0], counts[3]) < 65560:
+        chunk((0.96, 0.93, 0.75, 1.0))
+    close_pane(case, quiet=0)
+
+    # the second hot key's window passes 65,535 events with no pane saturated
+    pane(5000, (0.3, 0.95, 0.95, 0.3))
+    close_pane(case, quiet=0)
+
+    # short panes until the saturated one has left the window, two of them closed by one watermark
+    for index in range(7):
+        pane(1500, (0.2, 0.2, 0.2, 0.2))
+        if index == 3:
+            case.beat([watermark(case.engine.pane_start + 2 * length + rng.randrange(length))])
+        else:
+            close_pane(case, quiet=0)
+
+
+ECO_CASES = {
+    "saturate": (saturate, 21),
+    "saturate_workload": (saturate_workload, 22),
+}
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "engine"))
+    parser.add_argument("--revision", choices=m.REVISIONS, default=m.BASE,
+                        help="revision whose records the cases expect; the ECO revision adds its own cases")
     parser.add_argument("cases", nargs="*", help="cases to write (default: every case of the sign-off bench)")
     arguments = parser.parse_args()
+    Case.revision = arguments.revision
+    cases = dict(CASES)
+    if arguments.revision == m.ECO:
+        cases.update(ECO_CASES)
     folder = Path(arguments.out)
     folder.mkdir(parents=True, exist_ok=True)
-    for name in arguments.cases or CASES:
-        build, seed = CASES[name] if name in CASES else LONG_CASES[name]
+    for name in arguments.cases or cases:
+        build, seed = cases[name] if name in cases else LONG_CASES[name]
         case = Case(name, seed)
         build(case)
         case.write(folder)
--- a/tb/swag_tb.sv
+++ b/tb/swag_tb.sv
@@ -61,9 +61,17 @@
     .scan_out(scan_out)
   );
 
+  // The cases are read from the tree that holds this bench, so that a patched copy of the
+  // project reads the cases written for its own revision.
+  function automatic string source_tree(input string path);
+    string bench = "tb/swag_tb.sv";
+    int length = path.len() - bench.len();
+    return length > 0 ? path.substr(0, length - 1) : "";
+  endfunction
+
   // run settings
   string test = "workload";
-  string cases = "tests/cases/engine/";
+  string cases;
   real period_ns = 1.176;
   int seed = 1;
   int valid_pct = 100;
@@ -667,6 +675,7 @@
     longint beats;
     int lines;
 
+    cases = {source_tree(`__FILE__), "tests/cases/engine/"};
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("valid_pct=%d", valid_pct));
