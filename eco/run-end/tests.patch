# Bench, model and case generator of the run-end change, against release 1.3 (53a1dcb).
# Made with git diff from release 1.3 to release 1.4 (0922d31), with the bench's cases folder
# given by FDMD_CASES so that the patched copy reads its own cases.

diff --git a/model/fdmd_model.py b/model/fdmd_model.py
index 65203d6..add2a2d 100644
--- a/model/fdmd_model.py
+++ b/model/fdmd_model.py
@@ -364,7 +364,8 @@ def acquisition(slots, acq_en, stop_gap=8):
     acq_en(time) the enable as the core sees it. Returns every frame that enters the
     channelizer, in order, with kind 'line', 'history', 'flush' (after a disable) or 'stop'
     (the discarded partial frame and the flush after a stop), and each run's
-    [start, end of flush]."""
+    [start, end, how it ended]. A run ends at the end of its flush ('disable' or 'stop'),
+    or at the first slot in core reset ('reset')."""
     frames = []
     runs = []
     state = "idle"
@@ -375,15 +376,17 @@ def acquisition(slots, acq_en, stop_gap=8):
     frame_start = None
     last_sample = None
     for time, valid, word, cycle_count, in_reset in slots:
+        # A sample in the last cycle of the flush still finds RUNNING set and is dropped
+        if state == "flush" and time > flush_end:
+            state = "idle"
         if in_reset:
             if state in ("run", "flush"):
                 runs[-1][1] = time
+                runs[-1][2] = "reset"
             state = "idle"
             current = []
             last_sample = None
             continue
-        if state == "flush" and time >= flush_end:
-            state = "idle"
         if state == "run" and not valid and time - last_sample >= stop_gap:
             fill_start = last_sample + stop_gap
             fill_end = fill_start
@@ -398,6 +401,7 @@ def acquisition(slots, acq_en, stop_gap=8):
                 frames.append(Frame(run, frame_index + extra, start, start + 256, [0] * 64, "stop"))
             flush_end = fill_end + 512
             runs[-1][1] = flush_end
+            runs[-1][2] = "stop"
             state = "flush"
             current = []
         if not valid:
@@ -406,7 +410,7 @@ def acquisition(slots, acq_en, stop_gap=8):
             if 0 <= cycle_count <= 3 and acq_en(time):
                 state = "run"
                 run += 1
-                runs.append([time, None])
+                runs.append([time, None, None])
                 frame_index = 0
                 current = []
             else:
@@ -429,5 +433,6 @@ def acquisition(slots, acq_en, stop_gap=8):
                     frames.append(Frame(run, frame_index + extra, start, start + 256, [0] * 64, "flush"))
                 flush_end = end + 512
                 runs[-1][1] = flush_end
+                runs[-1][2] = "disable"
                 state = "flush"
     return frames, runs
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4ebd6d8..dcc28a4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,6 +31,8 @@ TABLE = 0x800
 OKAY = 0
 SLVERR = 2
 
+RUN_END_BIT = 8
+
 RESET_VALUES = {
     ID: 0x46444D44, CTRL: 0, LINE_CFG: 0x00003002, OPEN_LO: 0xFFFFFFFF, OPEN_HI: 0xF,
     CLOSE_LO: 0, CLOSE_HI: 0, IRQ_STATUS: 0, IRQ_ENABLE: 0, EVENT_COUNT: 0, TILE_COUNT: 0,
@@ -83,6 +85,8 @@ LINE_END = (0, 100)
 CROSSING = (0, 14)
 READOUT_START = (0, 16)
 CTL_RESET_ACTS = (0, 8)
+RUN_END_LANDS = (0, 30)  # RUN_END after the flush end
+CTL_RESET_SEES = 12  # core cycles until ctl_rst_n_sync has risen after a control reset
 STOP_SLACK = 300
 CUT_MARGIN = 16  # words of a cut tile on both sides of the reset
 
@@ -238,6 +242,8 @@ class Scenario:
         self.staged = {"open": 0xFFFFFFFF, "close": 0, "table": None}
         self.cursor = (-10**6, -10**6)
         self.lag_expected = False
+        self.delays = []
+        self.run_end_clears = []
 
     # register values as the core sees them
 
@@ -289,6 +295,8 @@ class Scenario:
         window = self.window(tick, WRITE_LANDS)
         if resp != OKAY or strobe not in (None, 0xF) or record:
             return
+        if addr & ~3 == IRQ_STATUS and data & RUN_END_BIT:
+            self.run_end_clears.append(window)
         self.track(addr, data, window, table_wait)
 
     def track(self, addr, data, window, table_wait=TABLE_WAIT):
@@ -318,8 +326,21 @@ class Scenario:
         flags = resp | (FLAG_EITHER if either else 0) | (FLAG_NOWAIT if nowait else 0)
         flags |= FLAG_STROBE if watchdog else 0
         flags |= FLAG_RECORD if conditional else 0
+        window = self.window(tick, READ_SAMPLES)
+        if addr & ~3 == IRQ_STATUS and mask & RUN_END_BIT and resp == OKAY:
+            expect = self.with_run_end(expect, window)
         self.op(OP_READ, tick, addr, watchdog if watchdog else alternative, expect, mask, flags)
-        self.window(tick, READ_SAMPLES)
+
+    def with_run_end(self, expect, window):
+        """IRQ_STATUS as read: bit 3 comes from the run ends and clears before the read. A
+        bit 3 given by the caller must agree with the model."""
+        def value(result):
+            base = expect(result) if callable(expect) else expect
+            bit = run_end_at(self, result, window)
+            if base & RUN_END_BIT and not bit:
+                raise Ambiguous(f"{self.name}: RUN_END expected by the case but not by the model at {window}")
+            return base | bit
+        return value
 
     def table(self, entries, tick=ASAP):
         for entry, value in sorted(entries.items()):
@@ -375,6 +396,18 @@ class Scenario:
     def adc_valid(self, tick):
         return any(a <= tick < b for a, b in self.adc)
 
+    def adc_delay(self, tick, delay):
+        """From the slot at tick on, the ADC delivers each sample delay cycles (0 to 3) after
+        its slot."""
+        self.delays.append((tick, delay))
+
+    def delay_at(self, tick):
+        value = 0
+        for start, delay in sorted(self.delays):
+            if start <= tick:
+                value = delay
+        return value
+
 
 # TIMELINE SIMULATION
 
@@ -433,14 +466,16 @@ def simulate(sc):
     slots = []
     for tick in range(1, sc.length, 4):
         valid = sc.adc_valid(tick)
-        slots.append((tick, valid, sc.signal.word(tick) if valid else 0, sc.cycle_count(tick),
-                      sc.core_in_reset(tick)))
+        time = tick + sc.delay_at(tick)
+        slots.append((time, valid, sc.signal.word(tick) if valid else 0, sc.cycle_count(time),
+                      sc.core_in_reset(time)))
 
     def acq_en(tick):
         return sc.value_at("acq_en", tick, tick + 8)
 
     frames, runs = model.acquisition(slots, acq_en)
     result.runs = runs
+    run_end_events(sc, result)
     tiles = model.TileAssembly()
     readout = []
     state = {"finish": (-10**9, -10**9), "config": model.LineConfig(), "reset": 0}
@@ -630,6 +665,102 @@ def events_of(result, kind):
     return [(window, value) for name, window, value in result.events if name == kind]
 
 
+# RUN END
+
+
+def run_end_events(sc, result):
+    """RUN_END is set at every run end with both domains out of reset, however short the low
+    of RUNNING before the next start. A run that a core reset ends records nothing, and so
+    does a run end while ctl_rst_n is asserted. A run end followed by a start in the next core
+    cycle is also listed as a single-cycle low."""
+    for number, (start, end, kind) in enumerate(result.runs):
+        if kind not in ("disable", "stop"):
+            continue
+        for assert_tick, release_tick in sc.core_resets:
+            if end - 8 < assert_tick <= end + RUN_END_LANDS[1]:
+                raise Ambiguous(f"{sc.name}: core reset at {assert_tick} near the flush end at {end}")
+        recorded = True
+        for assert_tick, release_tick in sc.ctl_resets:
+            if end + RUN_END_LANDS[1] < assert_tick or end > release_tick + CTL_RESET_SEES:
+                continue
+            if assert_tick + 4 <= end <= release_tick - 4:
+                recorded = False
+            else:
+                raise Ambiguous(f"{sc.name}: control reset {assert_tick}..{release_tick} near the flush end at {end}")
+        if not recorded:
+            continue
+        window = (end + RUN_END_LANDS[0], end + RUN_END_LANDS[1])
+        result.events.append(("run_end", window, number))
+        following = [run[0] for run in result.runs if run[0] > end]
+        if following and following[0] - end == 1:
+            result.events.append(("run_low", window, number))
+
+
+def run_end_at(sc, result, window):
+    """Bit 3 of IRQ_STATUS for a read that samples in window."""
+    changes = [(1, w) for w, _ in events_of(result, "run_end")]
+    changes += [(0, w) for w in sc.run_end_clears]
+    changes += [(0, (a + CTL_RESET_ACTS[0], r)) for a, r in sc.ctl_resets]
+    if not any(value and low <= window[1] for value, (low, high) in changes):
+        return 0
+    for value, (low, high) in changes:
+        if low <= window[1] and high >= window[0]:
+            raise Ambiguous(f"{sc.name}: RUN_END {'set' if value else 'cleared'} at {low}..{high}, "
+                            f"read in {window[0]}..{window[1]}")
+    before = [c for c in changes if c[1][1] < window[0]]
+    if not before:
+        return 0
+    last = max(before, key=lambda c: c[1][1])
+    for value, (low, high) in before:
+        if value != last[0] and high >= last[1][0]:
+            raise Ambiguous(f"{sc.name}: RUN_END set and cleared together near {last[1]}")
+    return RUN_END_BIT if last[0] else 0
+
+
+def free_tick(sc, desired, busy=50):
+    """First tick from desired at which an operation of that length meets no timed one."""
+    spans = []
+    for op in sc.ops:
+        if op[1] == ASAP:
+            continue
+        length = BUSY.get(op[0], 0)
+        if (op[0] == OP_WRITE and op[2] >= TABLE and op[2] & 4) or (op[0] == OP_READ and op[2] >= TABLE):
+            length += TABLE_WAIT
+        if op[6] & FLAG_NOWAIT:
+            length = 0
+        spans.append((op[1], op[1] + max(length, 1)))
+    spans += [(a - busy, r + 8) for a, r in sc.ctl_resets]
+    tick = desired
+    moved = True
+    while moved:
+        moved = False
+        for low, high in spans:
+            if low < tick + busy and tick < high:
+                tick = high
+                moved = True
+    if tick + busy > sc.length - 100:
+        raise Ambiguous(f"{sc.name}: no room for a check after {desired}")
+    return tick
+
+
+def run_end_checks(sc, result, keep_last=False):
+    """Read RUN_END after every run end and clear it, and read it clear after every run that
+    a core reset ends."""
+    ends = events_of(result, "run_end")
+    for index, (window, _) in enumerate(ends):
+        tick = free_tick(sc, window[1] + 8)
+        sc.read(IRQ_STATUS, RUN_END_BIT, tick=tick, mask=RUN_END_BIT)
+        if keep_last and index == len(ends) - 1:
+            break
+        tick = free_tick(sc, tick + 60)
+        sc.write(IRQ_STATUS, RUN_END_BIT, tick=tick)
+        tick = free_tick(sc, tick + 60)
+        sc.read(IRQ_STATUS, 0, tick=tick, mask=RUN_END_BIT)
+    for start, end, kind in result.runs:
+        if kind == "reset":
+            sc.read(IRQ_STATUS, 0, tick=free_tick(sc, end + 60), mask=RUN_END_BIT)
+
+
 # OUTPUT
 
 BUSY = {OP_WRITE: 50, OP_READ: 50, OP_POLL: 0, OP_SAME_CYCLE: 50}
@@ -683,7 +814,7 @@ def write_case(sc, result):
     samples = []
     for tick in range(1, sc.length, 4):
         valid = sc.adc_valid(tick)
-        samples.append((int(valid) << 48) | sc.signal.word(tick) if valid else 0)
+        samples.append((sc.delay_at(tick) << 49) | (int(valid) << 48) | sc.signal.word(tick) if valid else 0)
     script = []
     for code, tick, addr, data, aux, mask, flags in ops:
         record = (code << 152) | ((tick & 0xFFFFFFFF) << 120) | ((addr & 0xFFFF) << 104)
@@ -717,7 +848,7 @@ def setup(sc, entries, config, open_threshold, close_threshold, irq_enable=0, st
     sc.sync()
 
 
-IRQ_BITS = {"open": 1, "tile": 2, "drop": 4}
+IRQ_BITS = {"open": 1, "tile": 2, "drop": 4, "run_end": RUN_END_BIT}
 
 
 def irq_service(sc, result, kinds=("open",), start=0, after=-10**9, before=10**12):
@@ -797,6 +928,7 @@ def workload():
     sc.read(TILE_COUNT, lambda r: count(sc, r, "tile", length - 420), tick=length - 420)
     sc.read(DROP_COUNT, 0, tick=length - 340)
     sc.read(STATUS, 0, tick=length - 260)
+    run_end_checks(sc, result)
     sc.end(length - 100)
     return sc, result
 
@@ -874,6 +1006,7 @@ def binning():
     sc.read(EVENT_COUNT, lambda r: count(sc, r, "open", length - 500), tick=length - 500)
     sc.read(TILE_COUNT, lambda r: count(sc, r, "tile", length - 420), tick=length - 420)
     sc.read(STATUS, 0, tick=length - 340)
+    run_end_checks(sc, result, keep_last=True)
     sc.end(length - 100)
     return sc, result
 
@@ -944,6 +1077,9 @@ def core_reset_run():
         tick = length - 600 + 80 * offset
         sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
     sc.read(STATUS, 0, tick=length - 340)
+    # RUN_END of the last run is kept through the third reset
+    run_end_checks(sc, result, keep_last=True)
+    sc.read(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, third_assert + 140), mask=RUN_END_BIT)
     sc.end(length - 100)
     return sc, result
 
@@ -999,6 +1135,7 @@ def ctl_reset_run():
         tick = length - 600 + 80 * offset
         sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
     sc.read(STATUS, 0, tick=length - 340)
+    run_end_checks(sc, result)
     sc.end(length - 100)
     return sc, result
 
@@ -1046,6 +1183,7 @@ def table_run():
     sc.read(EVENT_COUNT, lambda r: count(sc, r, "open", length - 600), tick=length - 600)
     sc.read(TABLE + 8 * (4 * 30 + 2) + 4, lambda r: value_high(sc, 4 * 30 + 2), tick=length - 520)
     sc.read(STATUS, 0, tick=length - 340)
+    run_end_checks(sc, result)
     sc.end(length - 100)
     return sc, result
 
@@ -1082,6 +1220,11 @@ def registers_run():
     sc.write(IRQ_ENABLE, 7, strobe=0x3, resp=SLVERR)
     sc.read(CTRL, 0)
     sc.read(IRQ_ENABLE, 0)
+    sc.write(IRQ_ENABLE, 0xFFFF_FFFF)
+    sc.read(IRQ_ENABLE, 0xF)
+    sc.write(IRQ_ENABLE, 0)
+    sc.write(IRQ_STATUS, 0xFFFF_FFFF)
+    sc.read(IRQ_STATUS, 0)
     sc.write(TABLE + 8 * 3, 0xAAAA_5555)
     sc.write(TABLE + 8 * 3 + 4, 0x1234_5678)
     sc.write(TABLE + 8 * 3, 0xBBBB_6666)
@@ -1149,6 +1292,19 @@ def registers_run():
     sc.read(EVENT_COUNT, 1, tick=length - 500)
     sc.read(TILE_COUNT, 1, tick=length - 420)
     sc.read(DROP_COUNT, 0, tick=length - 340)
+
+    # RUN_END of the run enabled after it is set
+    ends = events_of(result, "run_end")
+    if len(ends) != 1:
+        raise Ambiguous("registers: expected one run end")
+    tick = free_tick(sc, ends[0][0][1] + 8)
+    sc.read(IRQ_STATUS, RUN_END_BIT, tick=tick)
+    tick = free_tick(sc, tick + 60)
+    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=tick)
+    sc.op(OP_IRQ, free_tick(sc, tick + 60, 1), data=1)
+    tick = free_tick(sc, tick + 60)
+    sc.write(IRQ_STATUS, RUN_END_BIT, tick=tick)
+    sc.op(OP_IRQ, free_tick(sc, tick + 60, 1), data=0)
     sc.end(length - 100)
     return sc, result
 
@@ -1174,6 +1330,7 @@ def stalls_run():
         tick = length - 600 + 80 * offset
         sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
     sc.read(STATUS, 0, tick=length - 340)
+    run_end_checks(sc, result)
     sc.end(length - 100)
     return sc, result
 
@@ -1222,6 +1379,7 @@ def stop_run():
         sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
     sc.read(STATUS, 0, tick=length - 440)
     sc.read(CTRL, 0, tick=length - 360)
+    run_end_checks(sc, result)
     sc.end(length - 100)
     return sc, result
 
@@ -1253,6 +1411,161 @@ def phase_run():
     sc.op(OP_RISES, length - 700, data=rises)
     sc.read(EVENT_COUNT, 2, tick=length - 600)
     sc.read(STATUS, 0, tick=length - 440)
+    run_end_checks(sc, result)
+    sc.end(length - 100)
+    return sc, result
+
+
+def run_end_run():
+    signal = Signal(1212, range(2, 50))
+    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
+    frame = 256
+    length = frame * 122
+    sc = Scenario("run_end", length, signal)
+    entries = signal.entries(range(2, 50))
+    setup(sc, entries, line_cfg(), (1 << 36) - 1, 0, irq_enable=RUN_END_BIT)
+    rises = 0
+
+    # Disable, then ACQ_EN set again during the flush
+    sc.write(CTRL, 1, tick=64)
+    sc.adc_on(1, frame * 20 + 100)
+    sc.write(CTRL, 0, tick=frame * 4 + 100)
+    sc.write(CTRL, 1, tick=frame * 8 + 64)
+    sc.write(CTRL, 0, tick=frame * 12 + 100)
+    sc.write(CTRL, 1, tick=frame * 13 + 200)
+    sc.read(STATUS, 0, tick=frame * 15 + 170, mask=1)
+    sc.read(STATUS, 1, tick=frame * 16 + 60, mask=1)
+
+    # Stream stops with ACQ_EN held, twice without a clear in between
+    sc.adc_on(frame * 23 + 50, frame * 26 + 150)
+    sc.adc_on(frame * 29 + 50, frame * 32 + 150)
+    sc.adc_on(frame * 36 + 50, frame * 42 + 130)
+
+    # Core reset in a run, then a core reset in the flush
+    sc.core_reset(frame * 39 + 150, frame * 39 + 230)
+    sc.read(STATUS, 2, tick=frame * 39 + 160)
+    sc.read(IRQ_STATUS, 0, tick=frame * 39 + 230, nowait=True)
+    sc.write(CTRL, 0, tick=frame * 41 + 100)
+    flush_reset = (frame * 42 + 160, frame * 42 + 240)
+    sc.core_reset(*flush_reset)
+    sc.read(STATUS, 2, tick=flush_reset[0] + 10)
+    sc.read(IRQ_STATUS, 0, tick=flush_reset[1], nowait=True)
+    sc.read(IRQ_STATUS, 0, tick=frame * 45)
+
+    # Control reset in a run, flush ending after the release
+    sc.adc_on(frame * 46, frame * 76)
+    sc.write(CTRL, 1, tick=frame * 46 + 64)
+    sc.write(CTRL, 0, tick=frame * 49 + 100)
+    sc.write(CTRL, 1, tick=frame * 53 + 64)
+    ctl_first = (frame * 56 + 100, frame * 56 + 140)
+    sc.ctl_reset(*ctl_first)
+    sc.read(IRQ_STATUS, 0, tick=ctl_first[1], nowait=True)
+    sc.read(IRQ_ENABLE, 0, tick=ctl_first[1] + 60)
+    sc.op(OP_IRQ, ctl_first[1] + 120, data=0)
+
+    # Control reset held over a flush end
+    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=frame * 60 + 100)
+    sc.write(CTRL, 1, tick=frame * 61 + 64)
+    sc.write(CTRL, 0, tick=frame * 64 + 100)
+    ctl_second = (frame * 65 + 150, frame * 67 + 150)
+    sc.ctl_reset(*ctl_second)
+    sc.read(IRQ_STATUS, 0, tick=ctl_second[1] + 100)
+    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=ctl_second[1] + 160)
+
+    # Clears of RUN_END in a row around its set, at eight phases
+    sc.op(OP_AXI_STALL, frame * 68 + 160, data=0)
+    sweeps = []
+    for number in range(8):
+        base = frame * (69 + 4 * number)
+        sc.write(CTRL, 1, tick=base + 64)
+        sc.write(CTRL, 0, tick=base + frame + 100)
+        sweeps.append(base + frame * 4)
+    sc.adc_on(frame * 76, frame * 126)
+
+    # RUNNING low for one core cycle: the ADC comes back one cycle later during a flush that
+    # ACQ_EN does not wait for, once at each parity of the control clock
+    sc.write(IRQ_ENABLE, 0, tick=frame * 102 + 100)
+    sc.adc_delay(frame * 103, 3)
+    sc.write(CTRL, 1, tick=frame * 103 + 64)
+    sc.write(CTRL, 0, tick=frame * 104 + 100)
+    sc.write(CTRL, 1, tick=frame * 105 + 100)
+    sc.adc_delay(frame * 106, 0)
+    sc.write(CTRL, 0, tick=frame * 107 + 100)
+    sc.adc_delay(frame * 109, 2)
+    sc.write(CTRL, 1, tick=frame * 110 + 100)
+    sc.write(CTRL, 0, tick=frame * 111 + 100)
+    sc.write(CTRL, 1, tick=frame * 112 + 100)
+    sc.adc_delay(frame * 113, 3)
+    sc.write(CTRL, 0, tick=frame * 114 + 100)
+    result = simulate(sc)
+    ends = [window for window, _ in events_of(result, "run_end")]
+    lows = [window for window, _ in events_of(result, "run_low")]
+    if len(ends) != 19 or len(lows) != 2:
+        raise Ambiguous(f"run_end: {len(ends)} run ends, {len(lows)} of them single-cycle lows")
+
+    # Rises and clears for the first three ends
+    rises = irq_service(sc, result, ("run_end",), before=ends[3][0])
+
+    # Two stops, one rise, one clear
+    sc.op(OP_RISE, ends[3][1] + 8, data=ends[3][1] + 6, aux=ends[3][0], mask=rises)
+    rises += 1
+    sc.read(IRQ_STATUS, RUN_END_BIT, tick=ends[3][1] + 8)
+    sc.op(OP_IRQ, ends[4][0] - 60, data=1)
+    sc.read(IRQ_STATUS, RUN_END_BIT, tick=ends[4][1] + 8)
+    sc.write(IRQ_STATUS, RUN_END_BIT, tick=ends[4][1] + 68)
+    sc.op(OP_IRQ, ends[4][1] + 128, data=0)
+
+    # Bit left set into the first control reset, which clears it and the enable
+    sc.op(OP_RISE, ends[5][1] + 8, data=ends[5][1] + 6, aux=ends[5][0], mask=rises)
+    rises += 1
+    sc.op(OP_IRQ, ctl_first[0] - 20, data=1)
+    sc.read(IRQ_STATUS, RUN_END_BIT, tick=ends[6][1] + 8)
+    sc.op(OP_IRQ, ends[6][1] + 68, data=0)
+    enable = frame * 60 + 100
+    sc.op(OP_RISE, enable + 60, data=enable + 36, aux=enable + 2, mask=rises)
+    rises += 1
+    sc.read(IRQ_ENABLE, RUN_END_BIT, tick=enable + 60)
+    sc.write(IRQ_STATUS, RUN_END_BIT, tick=enable + 120)
+    sc.op(OP_IRQ, enable + 180, data=0)
+
+    # Clears in a row from before the set until after it, with no stall; each write waits
+    # for the one before, so they follow back to back
+    for number, start in enumerate(sweeps):
+        window = ends[7 + number]
+        if abs(window[0] - start) > frame // 2:
+            raise Ambiguous(f"run_end: sweep {number} misses the run end at {window}")
+        first = window[0] - 16 + 2 * number
+        clears = len(sc.run_end_clears)
+        for index in range(16):
+            sc.write(IRQ_STATUS, RUN_END_BIT, tick=first + 2 * index, nowait=True)
+        del sc.run_end_clears[clears:]
+        sc.run_end_clears.append((first, first + 150))
+        sc.op(OP_RISE, first + 170, data=window[1] + 6, aux=window[0], mask=rises)
+        rises += 1
+        sc.write(IRQ_STATUS, RUN_END_BIT, tick=first + 180)
+        sc.op(OP_IRQ, first + 240, data=0)
+        sc.read(IRQ_STATUS, 0, tick=first + 250)
+    sc.op(OP_AXI_STALL, sweeps[-1] + 480, data=3)
+
+    # RUN_END set by each single-cycle low and again by the next run's end
+    for low in lows:
+        window = ends[ends.index(low) + 1]
+        sc.write(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, low[0] - 160))
+        sc.read(IRQ_STATUS, 0, tick=free_tick(sc, low[0] - 100))
+        sc.read(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, low[1] + 8))
+        sc.read(STATUS, 1, tick=free_tick(sc, low[1] + 60), mask=1)
+        sc.write(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, low[1] + 120))
+        sc.read(IRQ_STATUS, 0, tick=free_tick(sc, low[1] + 180))
+        sc.write(IRQ_STATUS, RUN_END_BIT, tick=window[0] - 100)
+        sc.read(IRQ_STATUS, 0, tick=window[0] - 40)
+        sc.read(IRQ_STATUS, RUN_END_BIT, tick=window[1] + 8)
+    enable = ends[-1][1] + 68
+    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=enable)
+    sc.op(OP_RISE, enable + 60, data=enable + 36, aux=enable + 2, mask=rises)
+    rises += 1
+    sc.op(OP_IRQ, enable + 120, data=1)
+    sc.op(OP_RISES, length - 700, data=rises)
+    sc.read(STATUS, 0, tick=length - 600)
     sc.end(length - 100)
     return sc, result
 
@@ -1315,12 +1628,13 @@ def config_run():
     sc.read(TILE_COUNT, lambda r: count(sc, r, "tile", length - 520), tick=length - 520)
     sc.read(DROP_COUNT, lambda r: count(sc, r, "drop", length - 440), tick=length - 440)
     sc.read(STATUS, 0, tick=length - 360)
+    run_end_checks(sc, result)
     sc.end(length - 100)
     return sc, result
 
 
 RUNS = [workload, idle, binning, core_reset_run, ctl_reset_run, table_run, registers_run, stalls_run,
-        stop_run, phase_run, config_run]
+        stop_run, phase_run, config_run, run_end_run]
 
 
 
diff --git a/tb/fdmd_check_tb.sv b/tb/fdmd_check_tb.sv
index fe1952a..db94f45 100644
--- a/tb/fdmd_check_tb.sv
+++ b/tb/fdmd_check_tb.sv
@@ -6,7 +6,7 @@ module fdmd_check_tb;
 
   localparam int GATES = 5;
   localparam int MACROS = 10;
-  localparam int UNIT_CHECKS = 6;
+  localparam int UNIT_CHECKS = 7;
   localparam logic [11:0] CTRL_ADDRESS = 12'h004;
 
   // REGISTRY
@@ -708,6 +708,149 @@ module fdmd_readout_checks;
 
 endmodule
 
+// RUN END
+// RUN_END is set at the first ctl_clk edge after the core edge at which running_mirror falls
+// with core_rst_n_sync high, provided core_clr_n is high and IRQ_STATUS is out of reset at that
+// edge, and it rises at no other edge. A fall that a core reset causes sets nothing. A clear
+// in the set cycle leaves it set. The run_end case must reach a single-cycle low of RUNNING at
+// both ctl_clk parities and a clear in the set cycle.
+module fdmd_run_end_checks;
+
+  bit sampled = 1'b0;
+  bit running;
+  bit core_running_free;             // core_rst_n_sync high before the core edge
+  bit core_clear_n;
+  bit control_reset;
+  bit clear_written;
+  bit set_term;
+  bit status;
+
+  bit pending;                       // run end waiting for its ctl_clk edge
+  bit expect_set;
+  bit judge;
+  bit status_before;
+  bit meeting;
+  int meetings;
+  int run_ends;
+  int sets_checked;
+
+  bit high_before;
+  bit low_valid;
+  bit low_at_control_edge;
+  int low_cycles;
+  int shortest;
+  int lows;
+  int short_at_edge;
+  int short_between;
+
+  initial begin
+    pending = 1'b0;
+    expect_set = 1'b0;
+    judge = 1'b0;
+    meeting = 1'b0;
+    meetings = 0;
+    run_ends = 0;
+    sets_checked = 0;
+    high_before = 1'b0;
+    low_valid = 1'b0;
+    shortest = 1 << 30;
+    lows = 0;
+    short_at_edge = 0;
+    short_between = 0;
+    fdmd_check_tb.unit_checks++;
+  end
+
+  always @(negedge fdmd_tb.core_clk) begin
+    #(fdmd_tb.period_ns / 4.0);
+
+    // Run ends at the core edge just passed
+    if (sampled && running && !fdmd_csr.running_mirror && core_running_free) begin
+      if (pending) fdmd_tb.fail("two run ends before one ctl_clk edge");
+      pending = 1'b1;
+      run_ends++;
+    end
+
+    running = fdmd_csr.running_mirror;
+    core_running_free = fdmd_csr.core_rst_n;
+    core_clear_n = fdmd_csr.core_clr_n;
+    control_reset = !fdmd_csr.ctl_rst_n;
+    clear_written = fdmd_csr.write_irq_status && fdmd_csr.write_data[3];
+    set_term = fdmd_csr.run_end;
+    status = fdmd_csr.irq_status[3];
+    sampled = 1'b1;
+
+    // Bit 3 after the ctl_clk edge just passed
+    if (judge) begin
+      if (meeting && status !== 1'b1) fdmd_tb.fail("RUN_END cleared in the cycle that sets it");
+      if (expect_set && !control_reset) begin
+        sets_checked++;
+        if (status !== 1'b1) fdmd_tb.fail("RUN_END not set at the first ctl_clk edge after running_mirror fell");
+      end
+      if (!expect_set && !status_before && status === 1'b1)
+        fdmd_tb.fail("RUN_END set at a ctl_clk edge that follows no run end");
+      judge = 1'b0;
+    end
+  end
+
+  // Low time of RUNNING between a flush end and the next start
+  always @(posedge fdmd_tb.core_clk) begin
+    if (sampled) begin
+      if (!core_clear_n) begin
+        low_valid = 1'b0;
+        high_before = 1'b0;
+      end else if (running) begin
+        if (low_valid) begin
+          lows++;
+          if (low_cycles < shortest) shortest = low_cycles;
+          if (low_cycles == 1 && low_at_control_edge) short_at_edge++;
+          if (low_cycles == 1 && !low_at_control_edge) short_between++;
+          if (low_cycles == 1 && fdmd_tb.trace && low_at_control_edge)
+            $display("note   RUNNING low for one core cycle at %0d, across a ctl_clk edge", fdmd_tb.tick - fdmd_tb.epoch);
+          if (low_cycles == 1 && fdmd_tb.trace && !low_at_control_edge)
+            $display("note   RUNNING low for one core cycle at %0d, between ctl_clk edges", fdmd_tb.tick - fdmd_tb.epoch);
+        end
+        low_valid = 1'b0;
+        high_before = 1'b1;
+      end else begin
+        if (high_before) begin
+          low_valid = 1'b1;
+          low_cycles = 0;
+          low_at_control_edge = 1'b0;
+        end
+        high_before = 1'b0;
+        low_cycles++;
+        if (fdmd_tb.ctl_clk) low_at_control_edge = 1'b1;
+      end
+    end
+  end
+
+  // The set edge of each run end
+  always @(posedge fdmd_tb.ctl_clk) begin
+    if (sampled) begin
+      status_before = status;
+      meeting = set_term && clear_written && !control_reset;
+      if (meeting) meetings++;
+      expect_set = pending && core_clear_n && !control_reset;
+      pending = 1'b0;
+      judge = !control_reset;
+    end
+  end
+
+  initial begin
+    wait (fdmd_tb.planned_end > 0 && fdmd_tb.epoch > 0);
+    while (fdmd_tb.tick - fdmd_tb.epoch < fdmd_tb.planned_end - 20) @(posedge fdmd_tb.core_clk);
+    if (run_ends > 0)
+      $display("note   %0d run ends, RUN_END checked at %0d set edges", run_ends, sets_checked);
+    if (lows > 0)
+      $display("note   RUNNING low for at least %0d core cycles between a flush end and the next start (%0d starts, %0d and %0d single cycles across and between ctl_clk edges)",
+               shortest, lows, short_at_edge, short_between);
+    if (fdmd_tb.test_name == "run_end" && (short_at_edge == 0 || short_between == 0 || meetings == 0))
+      fdmd_tb.fail($sformatf("run_end: %0d and %0d single-cycle lows of RUNNING across and between ctl_clk edges, %0d clears of RUN_END in its set cycle",
+                             short_at_edge, short_between, meetings));
+  end
+
+endmodule
+
 // BINDINGS
 // The checks are bound into module types, since the bench must not reach inside dut. The
 // probes bind to the kit's cells and macros, which the mutant netlist keeps, and the unit
@@ -729,3 +872,4 @@ bind fdmd_fft fdmd_fft_checks fft_checks ();
 bind fdmd_carrier fdmd_table_checks table_checks ();
 bind fdmd_tile fdmd_tile_checks tile_checks ();
 bind fdmd_readout fdmd_readout_checks readout_checks ();
+bind fdmd_csr fdmd_run_end_checks run_end_checks ();
diff --git a/tb/fdmd_tb.sv b/tb/fdmd_tb.sv
index 4921c22..07e6723 100644
--- a/tb/fdmd_tb.sv
+++ b/tb/fdmd_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns / 1ps
 
+// The change's bench runs from a patched copy, so its cases folder is given at build time.
+`ifndef FDMD_CASES
+`define FDMD_CASES "tests/cases/"
+`endif
+
 module fdmd_tb;
 
   // OPERATION CODES
@@ -169,14 +174,15 @@ module fdmd_tb;
   end
 
   // SAMPLE STREAM
+  // A slot's sample comes 0 to 3 cycles after the slot, as its delay field says.
   always @(negedge core_clk) begin
     int relative;
     int slot;
     relative = tick - epoch;
     smp_valid <= 1'b0;
-    if (epoch > 0 && relative >= 1 && (relative - 1) % 4 == 0) begin
+    if (epoch > 0 && relative >= 1) begin
       slot = (relative - 1) / 4;
-      if (slot < sample_count && samples[slot + 1][48]) begin
+      if (slot < sample_count && samples[slot + 1][48] && int'(samples[slot + 1][50:49]) == (relative - 1) % 4) begin
         smp_valid <= 1'b1;
         smp_data <= samples[slot + 1][47:0];
       end
@@ -699,11 +705,11 @@ module fdmd_tb;
     if (!$value$plusargs("errors=%d", error_prints)) error_prints = 20;
     trace = $test$plusargs("trace");
     foreach (samples[i]) samples[i] = '0;
-    path = {"tests/cases/", test_name, ".samples.hex"};
+    path = {`FDMD_CASES, test_name, ".samples.hex"};
     $readmemh(path, samples);
-    path = {"tests/cases/", test_name, ".tiles.hex"};
+    path = {`FDMD_CASES, test_name, ".tiles.hex"};
     $readmemh(path, expected);
-    path = {"tests/cases/", test_name, ".script.hex"};
+    path = {`FDMD_CASES, test_name, ".script.hex"};
     $readmemh(path, script);
     sample_count = int'(samples[0]);
     word_count = int'(expected[0]);
diff --git a/tests/cases/README.md b/tests/cases/README.md
index 186f5f8..d7b1728 100644
--- a/tests/cases/README.md
+++ b/tests/cases/README.md
@@ -6,7 +6,7 @@ Each run of `tb/fdmd_tb.sv` (`+test=NAME`) reads three files. Each one begins wi
 
 | File | Record | Fields |
 |---|---|---|
-| `NAME.samples.hex` | 13 digits | One ADC slot every four core cycles from epoch cycle 1: bit 48 is `smp_valid`, bits 47:0 are `smp_data` |
+| `NAME.samples.hex` | 13 digits | One ADC slot every four core cycles from epoch cycle 1: bits 50:49 are the delay of the sample within its slot (0 to 3 cycles), bit 48 is `smp_valid`, bits 47:0 are `smp_data` |
 | `NAME.script.hex` | 40 digits | Bench operation: bits 159:152 code, 151:120 epoch cycle (all ones for as soon as possible), 119:104 address, 103:72 data, 71:40 expected value or argument, 39:8 mask or watchdog, 7:0 flags and expected response |
 | `NAME.tiles.hex` | 25 digits | Expected tile word: bit 97 set on every word of a tile that a core reset cuts, bit 96 `tile_tlast`, bits 95:64 `tile_tuser`, bits 63:0 `tile_tdata` |
 
