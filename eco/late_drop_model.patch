# ============================================================================
# late_drop_model.patch : late-drop flag in the reference model (release 1.2)
# ============================================================================

diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,7 +16,8 @@
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(REPOSITORY, "tests", "cases")
-COMMAND = "python3 model/gen_cases.py"
+COMMAND = ("make metal-cases: python3 build/metal_cases/model/gen_cases.py"
+           " --out tests/cases/late_drop")
 
 FLAG_FIGURE = 1
 FLAG_EXACT = 2
@@ -134,6 +135,8 @@
         self.slots = 2
         self.tables = FULL_TABLES
         self.eco = False
+        self.late_drop_flag = True
+        self.flag_reads = {}
 
     def add_prev(self, offer, range_value, conf, beam, column, last=False):
         self.prev.append((offer, dict(range=range_value, conf=conf, beam=beam,
@@ -146,8 +149,9 @@
                                      frame_start=int(frame_start))))
 
 
-def simulate(case, ring, full_tables, landing=model.LANDING_FIRST, bank_class=None):
-    top = model.Top(case.slots, case.eco)
+def simulate(case, ring, full_tables, landing=model.LANDING_FIRST, bank_class=None,
+             top_class=model.Top):
+    top = top_class(case.slots, case.eco, case.late_drop_flag)
     if bank_class:
         top.banks = [bank_class(case.slots, case.eco) for _ in range(4)]
     if full_tables:
@@ -251,6 +255,79 @@
 
 
 # ----------------------------------------------------------------------------
+# Late-drop flag
+# ----------------------------------------------------------------------------
+
+def flag_read(case, ring, flag, phase=PHASE_CHECK):
+    """Read TOP_STATUS, and note the late-drop flag that it must return."""
+    ring.read(model.TOP_STATUS, phase)
+    case.flag_reads[id(ring.operations[-1])] = flag
+
+
+def live_at(case, issue, accesses):
+    """Place accesses during traffic from cycle issue on, among those already
+    placed, and return them."""
+    placed = []
+    for write, address, data in accesses:
+        placed.append([PHASE_LIVE, write, address, data & 0xFFFFFFFF, issue])
+        issue += LIVE_SPACING
+    case.live.operations = sorted(case.live.operations + placed, key=lambda op: op[4])
+    return placed
+
+
+def drop_bursts(case):
+    """Runs of consecutive cycles that count a behind or late drop, as
+    [first, last, counter names]."""
+    counted = []
+
+    class Recording(model.Top):
+        def count_drop(self, name, amount=1):
+            counted.append((self.cycle, name))
+            super().count_drop(name, amount)
+
+    simulate(case, traffic_ring(case), True, top_class=Recording)
+    bursts = []
+    for cycle, name in counted:
+        if bursts and cycle <= bursts[-1][1] + 1:
+            bursts[-1][1] = cycle
+            bursts[-1][2].add(name)
+        else:
+            bursts.append([cycle, cycle, {name}])
+    return bursts
+
+
+def read_in_burst(case, burst, earliest=0):
+    """TOP_STATUS read during traffic whose whole landing window lies in a
+    run of drops. Wherever it lands, a drop before it has set the flag and
+    one in its own cycle sets it again after the clear."""
+    first, last, _ = burst
+    issue = max(first, earliest)
+    assert issue + model.LANDING_LAST <= last, (
+        "%s: drops in cycles %d to %d cannot hold a read issued in cycle %d"
+        % (case.name, first, last, issue))
+    read, = live_at(case, issue, [(0, model.TOP_STATUS, READ_FILL)])
+    case.flag_reads[id(read)] = 1
+    return issue
+
+
+def check_flag(case, result):
+    """Every TOP_STATUS read that the case notes returns its flag, and only
+    a case built for the flag shows it."""
+    shown = False
+    for op, (_, data) in zip(result["operations"], result["ring"]):
+        if op[1] or op[2] != model.TOP_STATUS:
+            continue
+        flag = data >> 4 & 1
+        shown = shown or bool(flag)
+        wanted = case.flag_reads.get(id(op))
+        assert wanted is None or flag == wanted, (
+            "%s: TOP_STATUS read (phase %d, cycle %d) returns flag %d, built for %d"
+            % (case.name, op[0], op[4], flag, wanted))
+    assert shown == any(case.flag_reads.values()), (
+        "%s: the late-drop flag %s" % (case.name, "shows unasked" if shown else "never shows"))
+
+
+# ----------------------------------------------------------------------------
 # Scene
 # ----------------------------------------------------------------------------
 
@@ -423,6 +500,9 @@
     resume = trial["cur_acc"][pause_at - 1] + 5000
     for index in range(pause_at, len(case.cur)):
         case.cur[index] = (resume, case.cur[index][1])
+
+    # Shift and outside drops leave the late-drop flag clear
+    flag_read(case, case.checks, 0)
     return case
 
 
@@ -471,9 +551,61 @@
 
     # Frame 2: directed votes in macro group 3
     block_votes(case, warp, BLOCK_VOTES)
+
+    # Frame 3: two slots of one pixel that a return meets on either side
+    near_slot_frame(case, warp)
     return case
 
 
+# Bank 2's BANK_CTRL in the third sameword frame: a tolerance of 4 below a
+# range of 32,768 (tol_shift 15, tol_floor 4), so that two slots six apart
+# stay apart and a return between them meets both
+NEAR_CTRL = (model.BANK_CTRL_RESET & ~0xFFF) | 4 << 4 | 15
+NEAR_BLOCK = (24, 10)
+
+
+def near_slot_frame(case, warp):
+    """Append a frame in which bank 2 votes on a return two below its upper
+    slot and four above its lower one. The return and the lower slot are
+    equal above bit 2, so the compare that places that slot below the
+    return decides on bit 2 alone."""
+    column, row = NEAR_BLOCK
+    sources = {}
+    for value in range(20000, 20400):
+        az, _, range_out, landing = warp.point(value, row, column)
+        if (az >> 4, landing >> 8) == (column, row):
+            sources.setdefault(range_out, value)
+    lower = min(out for out in sources if out % 8 == 0 and out + 6 in sources)
+    slots = ((lower, 10), (lower + 6, 150))
+    returns = ((lower + 4, 5), (lower + 4, 5))
+
+    # Both slots stay apart in the bank-2 pixel, and the lower one alone
+    # would vote otherwise
+    pixel, = [p for p in block_pixels(column, row) if model.bank_of(*p) == 2]
+    both, lone = model.Bank(2), model.Bank(2)
+    for bank in (both, lone):
+        bank.write_ctrl(NEAR_CTRL)
+    for range_value, conf in slots:
+        both.splat(*pixel, range_value, conf)
+    lone.splat(*pixel, *slots[0])
+    assert [slot[1] for slot in both.memory[model.pixel_index(*pixel)]] == [lower, lower + 6], (
+        "%s: the slots of %s merge" % (case.name, pixel))
+    assert both.vote(*pixel, returns) != lone.vote(*pixel, returns), (
+        "%s: the vote of %s does not depend on the nearest slot" % (case.name, pixel))
+
+    # Written once frame 2's last vote is over. The frame is offered after
+    # the write can have landed, so no bank operation sees it in flight.
+    trial = simulate(case, traffic_ring(case), True)
+    write, = live_at(case, trial["cur_acc"][-1] + 20, [(1, model.BANK_CTRL + 0x200, NEAR_CTRL)])
+    offer = write[4] + model.LANDING_LAST + 20
+    for index, (range_value, conf) in enumerate(slots):
+        case.add_prev(offer, sources[range_value], conf, row, column, last=index == 1)
+    for index, (pixel_column, beam) in enumerate(sorted(block_pixels(column, row))):
+        case.add_cur(offer, beam, pixel_column, returns, frame_start=index == 0)
+    log, _ = operation_log(case)
+    check_landing(case, log, idle=True)
+
+
 # Blocks of the second sameword frame: the block's first column and row, the
 # previous-frame range and confidence of each of its slots in splat order, and
 # the two returns voted on every pixel of the block. With zero motion each point
@@ -658,12 +790,85 @@
     accesses.append((1, model.TOP_CTRL, 14))
     case.live.live(trial["prev_acc"][second] + 1, accesses)
 
+    # Late-drop flag over frame 1's late beats: read while they are dropped,
+    # then once after them, which still finds the flag that a drop in the
+    # first read's own cycle set, and once more to find it cleared
+    late = drop_bursts(case)[0]
+    assert late[2] == {"drop_late"}, "%s: frame 1 drops %s" % (case.name, late[2])
+    read_in_burst(case, late)
+    free = case.live.operations[-1][4] + LIVE_SPACING
+    after, cleared = live_at(case, free, [(0, model.TOP_STATUS, READ_FILL)] * 2)
+    case.flag_reads[id(after)] = 1
+    case.flag_reads[id(cleared)] = 0
+
+    behind_frame(case, motions[2], random.Random(14))
+
     case.checks.read(model.WARP_YAW, 1)
     case.checks.write(model.XFORM_COMMIT, 1, 1)
     case.checks.read(model.XFORM_COMMIT, 1)
+
+    # Writes of TOP_STATUS, and reads of the top words one address bit away
+    # from it, leave the flag set
+    case.checks.write(model.TOP_STATUS, 0xFFFFFFFF, 1)
+    case.checks.write(model.TOP_STATUS, 0, 1)
+    for bit in range(8):
+        case.checks.read(model.TOP_STATUS ^ 1 << bit, 1)
+    flag_read(case, case.checks, 1)
+    flag_read(case, case.checks, 0)
     return case
 
 
+def behind_frame(case, motion, generator):
+    """Frame 5 of frames: points dropped behind the window.
+
+    With MAX_SHIFT at 0 the current scan may run to two columns below the
+    last source column, and every point of the first sources is dropped for
+    its shift. MAX_SHIFT goes back to 14 while nothing moves, and the next
+    sources, shifted by -10 columns, land behind the scan.
+    """
+    yaw = [columns_to_angle(-10.0), 0, 0, 0, 0, 0]
+    sparse = range(0, 128, 8)
+
+    # Written after frame 4's last pixel, and committed at its boundary
+    trial = simulate(case, traffic_ring(case), True)
+    start = max(trial["cur_acc"][-1] + 20, case.live.operations[-1][4] + LIVE_SPACING)
+    setup = live_at(case, start, [(1, model.TOP_CTRL, 0)] + transform_changes(motion, yaw))
+    offer = setup[-1][4] + model.LANDING_LAST + 20
+
+    dense_prev(case, range(20), 1, generator, offer=offer, frame=4, beams=sparse)
+    opening = len(case.prev)
+    first_pixel = len(case.cur)
+    for column in range(41):
+        case.add_cur(offer, 0, column, ((9000 + 50 * column, 90), (0, 0)),
+                     frame_start=column == 0)
+
+    # Sources 20 to 27 land below column 18, the rest in the window. They
+    # are offered long after the scan has stopped at column 18, and then
+    # moved up to the end of the write.
+    late_offer = offer + 20000
+    dense_prev(case, range(20, 28), 1, generator, offer=late_offer, frame=4)
+    dense_prev(case, range(28, 41), 1, generator, offer=late_offer, last=True, frame=4,
+               beams=sparse)
+    trial = simulate(case, traffic_ring(case), True)
+    waiting = [index for index in range(first_pixel, len(case.cur))
+               if case.cur[index][1]["column"] == 18][0]
+    assert trial["cur_acc"][waiting] > late_offer, (
+        "%s: the current scan does not wait at column 18" % case.name)
+    quiet = max(trial["prev_acc"][opening - 1] + model.WARP_STAGES + 20,
+                trial["cur_acc"][waiting - 1] + 64)
+    check, raised = live_at(case, quiet, [(0, model.TOP_STATUS, READ_FILL),
+                                          (1, model.TOP_CTRL, 14)])
+    case.flag_reads[id(check)] = 0
+    resume = raised[4] + model.LANDING_LAST + 20
+    for index in range(opening, len(case.prev)):
+        case.prev[index] = (resume, case.prev[index][1])
+
+    bursts = [burst for burst in drop_bursts(case) if burst[0] > resume]
+    assert bursts and all(burst[2] == {"drop_behind"} for burst in bursts), (
+        "%s: frame 5 drops %s" % (case.name, bursts))
+    read_in_burst(case, bursts[0], raised[4] + LIVE_SPACING)
+
+
 def case_skips():
     case = Case("skips")
     generator = random.Random(6)
@@ -724,6 +929,12 @@
         read(address)
         ring.write(address, 0x12345678)
 
+    # TOP_STATUS ignores writes, and its late-drop flag reads 0 after reset
+    for pattern in (0xFFFFFFFF, 0x00000010):
+        ring.write(model.TOP_STATUS, pattern)
+        flag_read(case, ring, 0, PHASE_SETUP)
+        flag_read(case, ring, 0, PHASE_SETUP)
+
     # Writable fields
     ring.write(model.TOP_CTRL, 0xFFFFFFF5)
     read(model.TOP_CTRL)
@@ -770,14 +981,57 @@
     return case
 
 
-def case_reset():
-    case = Case("reset")
+# The bench's ring reset in reset_ring starts after this case cycle
+RING_RESET_FROM = 150
+
+
+def case_reset(name="reset"):
+    case = Case(name)
     generator = random.Random(8)
     case.transform = [columns_to_angle(1.5), 0, 0, 0, 0, 0]
+    flag_read(case, case.setup, 0, PHASE_SETUP)
     transform_writes(case.setup, case.transform)
+
+    # Opening frame of one pixel, truncated by the strip's first pixel, so
+    # that its points still in flight are dropped late
+    dense_prev(case, range(40), 1, random.Random(12), last=True, beams=[0])
+    case.add_cur(0, 0, 0, ((5000, 90), (0, 0)), frame_start=True)
+
     beats = dense_prev(case, range(6 + 17), 1, generator)
     points = warped_points(case, beats)
     dense_cur(case, range(6), points, generator)
+
+    # A ring reset alone leaves the flag set
+    bursts = drop_bursts(case)
+    assert bursts and bursts[-1][1] < RING_RESET_FROM, (
+        "%s: drops %s reach the ring reset" % (case.name, bursts))
+    flag_read(case, case.checks, 1)
+    flag_read(case, case.checks, 0)
+    return case
+
+
+def case_core_reset_traffic():
+    """Traffic that the reset_core run cuts with a core reset, in the middle
+    of a run of late drops. Its reset case then reads the flag cleared."""
+    case = Case("reset_core/workload")
+    generator = random.Random(13)
+    case.transform = [columns_to_angle(1.5), 0, 0, 0, 0, 0]
+    transform_writes(case.setup, case.transform)
+
+    # Column 0 is scanned and truncated while the previous frame goes on
+    beats = dense_prev(case, range(100), 1, generator, last=True, beams=range(0, 128, 4))
+    dense_cur(case, [0], warped_points(case, beats), generator)
+    case.add_prev(0, 0, 0, 0, 0, last=True)
+    dense_cur(case, range(2), {}, generator)
+
+    result = simulate(case, traffic_ring(case), True)
+    cycles = result["outputs"][-1][0] + 1
+    cut = min(cycles // 2, 3000)
+    late = drop_bursts(case)[0]
+    assert late[0] + 2 * LIVE_SPACING < cut < late[1] - LIVE_SPACING, (
+        "%s: drops in cycles %d to %d do not hold the cut in cycle %d"
+        % (case.name, late[0], late[1], cut))
+    read_in_burst(case, late)
     return case
 
 
@@ -914,6 +1168,8 @@
     "reset": case_reset,
     "warpstress": case_warpstress,
     "edges": case_edges,
+    "reset_core/workload": case_core_reset_traffic,
+    "reset_core/reset": lambda: case_reset("reset_core/reset"),
 }
 
 
@@ -1560,6 +1816,9 @@
                         help="write the ECO revision's cases, with the replace rule in the model")
     parser.add_argument("--base-rule", action="store_true",
                         help="model the ECO cases on the base stepping, for a control run")
+    parser.add_argument("--no-flag", action="store_true",
+                        help="model TOP_STATUS without the late-drop flag, as release 1.1 "
+                             "reads it, for a control run")
     arguments = parser.parse_args()
 
     if arguments.frame:
@@ -1582,7 +1841,12 @@
             if arguments.base_rule:
                 case.eco = False
                 command += " --base-rule"
+        if arguments.no_flag:
+            case.late_drop_flag = False
+            command += " --no-flag"
         result = evaluate(case)
+        if case.late_drop_flag:
+            check_flag(case, result)
         write_case(case, result, os.path.join(arguments.out, name), command)
         print(summary(case, result))
         if case.flags & FLAG_FIGURE:
diff -ru a/model/tcf_model.py b/model/tcf_model.py
--- a/model/tcf_model.py
+++ b/model/tcf_model.py
@@ -4,7 +4,7 @@
 
 from collections import deque
 
-MODEL_VERSION = "1.2"
+MODEL_VERSION = "1.3"
 
 COLUMNS = 4096
 BEAMS = 128
@@ -392,6 +392,7 @@
         self.table_dropped = 0
         self.tables = {0: [None] * 128, 1: [None] * 256, 2: [None] * 128}
         self.counters = {name: 0 for name in COUNTER_NAMES.values()}
+        self.late_drop_seen = False
 
 
 def count(counters, name, amount=1):
@@ -405,10 +406,11 @@
 class Top:
     """tcf_top at its core_clk ports from T0, a fresh frame in the run state."""
 
-    def __init__(self, slots=2, eco=False):
+    def __init__(self, slots=2, eco=False, late_drop_flag=True):
         self.registers = Registers()
         self.banks = [Bank(slots, eco) for _ in range(4)]
         self.slots = slots
+        self.late_drop_flag = late_drop_flag
         self.cycle = 0
 
         # Frame state at T0
@@ -448,6 +450,22 @@
         return (int(self.prev_ended) | int(self.cur_ended) << 1
                 | int(self.state == STATE_WIPE) << 2 | int(self.xform_open) << 3)
 
+    def read_status(self):
+        """TOP_STATUS with the late-drop flag, which the read clears. An
+        access takes effect before the counts of its own cycle, so a drop
+        counted in the read's cycle sets the flag again."""
+        regs = self.registers
+        value = self.status_word() | int(regs.late_drop_seen) << 4
+        regs.late_drop_seen = False
+        return value
+
+    def count_drop(self, name, amount=1):
+        """Count a behind or late drop. The flag is set even when the
+        counter has saturated."""
+        count(self.registers.counters, name, amount)
+        if self.late_drop_flag:
+            self.registers.late_drop_seen = True
+
     def warp_busy(self):
         return self.warp_count > 0 or (self.pin is not None and not self.pin_waiting)
 
@@ -481,7 +499,7 @@
         if write:
             return 0
         if word == 1:
-            return self.status_word()
+            return self.read_status()
         name = COUNTER_NAMES.get(word)
         return regs.counters[name] if name else 0
 
@@ -620,13 +638,13 @@
         if beat["last"]:
             self.prev_ended = True
         if self.cur_ended:
-            count(counters, "drop_late", 4)
+            self.count_drop("drop_late", 4)
             return None, False
         return beat, False
 
     def final_state(self):
         return (dict(self.registers.counters), [b.drops for b in self.banks],
-                self.status_word())
+                self.status_word(), self.registers.late_drop_seen)
 
     def truncates(self, pixel, position):
         # A frame_start pixel ends the frame only once a pixel of the frame
@@ -784,10 +802,10 @@
                         queue.popleft()
                     elif self.cur_ended:
                         queue.popleft()
-                        count(counters, "drop_late")
+                        self.count_drop("drop_late")
                     elif entry[0] < c_cur:
                         queue.popleft()
-                        count(counters, "drop_behind")
+                        self.count_drop("drop_behind")
                     elif entry[0] >= c_cur + WINDOW:
                         pass
                     elif not taken[k]:
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -270,7 +270,8 @@
         self.assertEqual(top.registers.active[0], 0)
 
     def test_frames_independent_of_landing(self):
-        gen_cases.evaluate(gen_cases.case_frames())
+        case = gen_cases.case_frames()
+        gen_cases.check_flag(case, gen_cases.evaluate(case))
 
     def test_eco_live_independent_of_landing(self):
         gen_cases.evaluate(gen_cases.case_eco_live())
@@ -302,5 +303,88 @@
         self.assertEqual(gen_cases.latency(case, result), 8)
 
 
+class LateDrop(unittest.TestCase):
+
+    # Beats 0 to 39 of one beam, and a current scan truncated after its
+    # first pixel, so that the points still in flight are dropped late. An
+    # empty second frame follows.
+    def opening(self):
+        prev = [beat(5000, 0, column, last=column == 39) for column in range(40)]
+        prev.append(beat(0, 0, 0, last=True))
+        cur = [pixel(0, 0, 5000, frame_start=True), pixel(0, 0, 5000, frame_start=True)]
+        return prev, cur
+
+    def late_cycles(self, ring=(), landing=model.LANDING_FIRST):
+        cycles = []
+
+        class Recording(model.Top):
+            def count_drop(self, name, amount=1):
+                cycles.append(self.cycle)
+                super().count_drop(name, amount)
+
+        top = Recording()
+        for table, words in FULL.items():
+            top.registers.tables[table] = list(words)
+        result = top.run(*self.opening(), ring, landing)
+        return top, result, cycles
+
+    def status(self, top):
+        return top.access(0, model.TOP_STATUS)[1]
+
+    def test_read_returns_and_clears(self):
+        top, _, cycles = self.late_cycles()
+        self.assertEqual((cycles[0], cycles[-1]), (59, 79))
+        self.assertEqual(self.status(top) >> 4, 1)
+        self.assertEqual(self.status(top) >> 4, 0)
+
+    def test_drop_in_the_read_cycle_wins(self):
+        # A read lands before the drops of its own cycle are counted
+        for landing, flags in ((79, (1, 1)), (80, (1, 0)), (59, (0, 1))):
+            top, result, _ = self.late_cycles([(0, 0, model.TOP_STATUS, 0)], landing)
+            self.assertEqual((result["responses"][0][1] >> 4, self.status(top) >> 4), flags,
+                             landing)
+
+    def test_saturated_counter_sets_flag(self):
+        top = model.Top()
+        top.registers.counters["drop_behind"] = model.COUNTER_MAX
+        top.count_drop("drop_behind")
+        self.assertEqual(top.registers.counters["drop_behind"], model.COUNTER_MAX)
+        self.assertEqual(self.status(top), 0x18)
+
+    def test_writes_and_other_reads_keep_flag(self):
+        top = model.Top()
+        top.count_drop("drop_late", 4)
+        for value in (0xFFFFFFFF, 0):
+            self.assertEqual(top.access(1, model.TOP_STATUS, value), (0, 0))
+        for bit in range(8):
+            top.access(0, model.TOP_STATUS ^ 1 << bit)
+        self.assertEqual(self.status(top), 0x18)
+        self.assertEqual(self.status(top), 0x08)
+
+    def test_shift_and_outside_leave_flag(self):
+        top = loaded_top()
+        cur = [pixel(b, 0, 5000 if b == 10 else 0, frame_start=b == 0) for b in range(128)]
+        top.run([beat(5000, 10, 0, last=True)], cur)
+        self.assertEqual(top.registers.counters["drop_outside"], 2)
+        top = loaded_top([gen_cases.columns_to_angle(-10.0), 0, 0, 0, 0, 0])
+        top.access(1, model.TOP_CTRL, 0)
+        top.run([beat(5000, 10, 20, last=True)], cur)
+        self.assertEqual(top.registers.counters["drop_shift"], 4)
+        self.assertFalse(top.registers.late_drop_seen)
+
+    def test_check_refuses_release_1_1(self):
+        # The reset case built on the model without the flag must not pass
+        case = gen_cases.case_reset()
+        case.late_drop_flag = False
+        with self.assertRaisesRegex(AssertionError, "returns flag 0, built for 1"):
+            gen_cases.check_flag(case, gen_cases.evaluate(case))
+
+    def test_release_1_1_reads_no_flag(self):
+        top = model.Top(late_drop_flag=False)
+        top.count_drop("drop_late", 4)
+        self.assertEqual(top.registers.counters["drop_late"], 4)
+        self.assertEqual(self.status(top), 0x08)
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
