import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fdmd_model as model

CASES = ROOT / "tests" / "cases"

# REGISTER MAP

ID = 0x000
CTRL = 0x004
STATUS = 0x008
LINE_CFG = 0x00C
OPEN_LO = 0x010
OPEN_HI = 0x014
CLOSE_LO = 0x018
CLOSE_HI = 0x01C
IRQ_STATUS = 0x020
IRQ_ENABLE = 0x024
EVENT_COUNT = 0x028
TILE_COUNT = 0x02C
DROP_COUNT = 0x030
TABLE = 0x800

OKAY = 0
SLVERR = 2

RUN_END_BIT = 8

RESET_VALUES = {
    ID: 0x46444D44, CTRL: 0, LINE_CFG: 0x00003002, OPEN_LO: 0xFFFFFFFF, OPEN_HI: 0xF,
    CLOSE_LO: 0, CLOSE_HI: 0, IRQ_STATUS: 0, IRQ_ENABLE: 0, EVENT_COUNT: 0, TILE_COUNT: 0,
    DROP_COUNT: 0,
}

# BENCH OPERATIONS

OP_WRITE = 0x01
OP_READ = 0x02
OP_CORE_RESET = 0x03
OP_CTL_RESET = 0x04
OP_TREADY = 0x05
OP_AXI_STALL = 0x06
OP_IRQ = 0x07
OP_POLL = 0x08
OP_SAME_CYCLE = 0x09
OP_FIGURE = 0x0A
OP_RISE = 0x0B
OP_END = 0x0C
OP_SYNC = 0x0D
OP_RISES = 0x0E
OP_QUIET = 0x0F

FLAG_STROBE = 0x10
FLAG_EITHER = 0x20
FLAG_NOWAIT = 0x40
FLAG_RECORD = 0x80
FLAG_CUT = 0x01

ASAP = 0xFFFFFFFF

TREADY_LOW = 0
TREADY_HIGH = 1
TREADY_RANDOM = 2

# TIMING ASSUMPTIONS
# The specification fixes what happens to each line but not the pipeline latency, so the
# cases place every register write, reset and readout far from the line boundaries that it
# could affect. These windows (core cycles) bound the latencies, and the generator refuses a
# case whose outcome would change anywhere inside them. Runs that depend on them check the
# line-end window at the ports through ctl_irq.

WRITE_LANDS = (2, 30)
READ_SAMPLES = (2, 30)
TABLE_WAIT = 64
CONFIG_LOAD = (0, 60)
LINE_START = (0, 80)
LINE_END = (0, 100)
CROSSING = (0, 14)
READOUT_START = (0, 16)
CTL_RESET_ACTS = (0, 8)
RUN_END_LANDS = (0, 30)  # RUN_END after the flush end
CTL_RESET_SEES = 12  # core cycles until ctl_rst_n_sync has risen after a control reset
STOP_SLACK = 300
CUT_MARGIN = 16  # words of a cut tile on both sides of the reset


class Ambiguous(Exception):
    pass


def chan_width():
    top = ROOT / "rtl" / "fdmd.sv"
    if top.exists():
        found = re.search(r"CHAN_WIDTH\s*[(=]\s*(\d+)", top.read_text())
        if found:
            return int(found.group(1))
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        found = re.search(r"parameter\s+int\s+CHAN_WIDTH\s*=\s*(\d+)", path.read_text())
        if found:
            return int(found.group(1))
    return 16


# SIGNALS


def invert(matrix):
    size = len(matrix)
    work = [list(map(float, row)) + [1.0 if i == j else 0.0 for j in range(size)]
            for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [v / scale for v in work[col]]
        for r in range(size):
            if r != col:
                factor = work[r][col]
                work[r] = [a - factor * b for a, b in zip(work[r], work[col])]
    return [row[size:] for row in work]


class Signal:
    """Bin-centred carriers on the four detectors. Each carrier carries four dyes whose
    amplitudes change at frame boundaries of the epoch grid (ticks 1 + 256 m). The
    detector of stream s sees dye j through the spillover S[c][s][j]."""

    def __init__(self, seed, carriers, noise=3, spill=0.12, phase_seed=None):
        self.rng = random.Random(seed)
        self.carriers = list(carriers)
        self.noise = noise
        self.seed = seed
        prng = random.Random(seed if phase_seed is None else phase_seed)
        self.theta = {}
        self.spill = {}
        for c in range(2, 64):
            k = c // 2
            for s in range(4):
                base = prng.uniform(0, 2 * math.pi) if c % 2 == 0 else None
                if base is None:
                    base = self.theta[(c - 1, s)] - math.pi / 2
                self.theta[(c, s)] = base
            self.spill[c] = [[1.0 if s == j else prng.uniform(0.0, spill) for j in range(4)]
                             for s in range(4)]
        self.envelopes = []
        self.cache = {}
        self.scale = {}

    def add(self, first_frame, frames, pattern):
        """pattern(frame_offset, carrier) gives [dye 0..3] amplitudes for a burst."""
        self.envelopes.append((first_frame, frames, pattern))

    def background(self, pattern):
        self.envelopes.append((None, None, pattern))

    def dyes(self, frame, carrier):
        total = [0.0] * 4
        for first, length, pattern in self.envelopes:
            if first is None or first <= frame < first + length:
                values = pattern(0 if first is None else frame - first, carrier)
                total = [a + b for a, b in zip(total, values)]
        return total

    def frame_words(self, frame):
        if frame in self.cache:
            return self.cache[frame]
        values = [[0.0] * 64 for _ in range(4)]
        for c in self.carriers:
            k = c // 2
            dyes = self.dyes(frame, c)
            if not any(dyes):
                continue
            for s in range(4):
                amplitude = sum(self.spill[c][s][j] * dyes[j] for j in range(4))
                if amplitude == 0:
                    continue
                theta = self.theta[(c, s)]
                row = values[s]
                for n in range(64):
                    row[n] += amplitude * math.cos(2 * math.pi * k * (4 * n + 1) / 256 + theta)
        rng = random.Random(self.seed * 7919 + frame)
        words = []
        for n in range(64):
            word = 0
            for s in range(4):
                value = int(math.floor(values[s][n] + 0.5))
                if self.noise:
                    value += rng.randint(-self.noise, self.noise)
                value = max(-2048, min(2047, value))
                word |= (value & 0xFFF) << (12 * s)
            words.append(word)
        self.cache[frame] = words
        return words

    def word(self, tick):
        frame, rest = divmod(tick - 1, 256)
        return self.frame_words(frame)[rest // 4]

    def phase(self, carrier, stream, origin_offset=0):
        """Reference phase for frames whose branch 0 is the sample at tick 1 + origin_offset
        (mod 256)."""
        k = carrier // 2
        angle = 2 * math.pi * k * (1 + origin_offset) / 256 + self.theta[(carrier, stream)]
        return int(math.floor(angle / (2 * math.pi) * 1024 + 0.5)) % 1024

    def matrix(self, carrier, gain=1.0):
        inverse = invert(self.spill[carrier])
        return [[int(math.floor(gain * inverse[j][t] * 1024 + 0.5)) for t in range(4)] for j in range(4)]

    def entries(self, carriers, origin_offset=0, gain=1.0, spare_seed=0):
        rng = random.Random(spare_seed)
        out = {}
        for c in carriers:
            rows = self.matrix(c, gain)
            for s in range(4):
                rows_s = [max(-2048, min(2047, v)) for v in rows[s]]
                out[4 * c + s] = model.make_entry(rows_s, self.phase(c, s, origin_offset), rng.randrange(64))
        return out


# SCENARIO


class Scenario:
    def __init__(self, name, length, signal):
        self.name = name
        self.length = length
        self.signal = signal
        self.ops = []
        self.adc = []
        self.core_resets = []
        self.ctl_resets = []
        self.tready = [(-10**9, TREADY_HIGH, 100)]
        self.changes = {}
        self.staged = {"open": 0xFFFFFFFF, "close": 0, "table": None}
        self.cursor = (-10**6, -10**6)
        self.lag_expected = False
        self.delays = []
        self.run_end_clears = []

    # register values as the core sees them

    def change(self, name, window, value):
        self.changes.setdefault(name, []).append((window[0], window[1], value))

    def initial(self, name):
        if name == "acq_en":
            return 0
        if name == "line_cfg":
            return RESET_VALUES[LINE_CFG]
        if name == "open":
            return (1 << 36) - 1
        if name == "close":
            return 0
        return None

    def value_at(self, name, low, high):
        value = self.initial(name)
        for change_low, change_high, new in sorted(self.changes.get(name, []), key=lambda c: c[0]):
            if change_high < low:
                value = new
            elif change_low > high:
                break
            elif new != value:
                raise Ambiguous(f"{self.name}: {name} changes in {change_low}..{change_high}, "
                                f"read in {low}..{high}")
        return value

    # script

    def op(self, code, tick=ASAP, addr=0, data=0, aux=0, mask=0, flags=0):
        self.ops.append([code, tick, addr, data, aux, mask, flags])

    def window(self, tick, span):
        if tick == ASAP:
            low, high = self.cursor
            self.cursor = (low + 6, high + 40)
            return (low + span[0], high + span[1])
        self.cursor = (tick + 6, tick + 40)
        return (tick + span[0], tick + span[1])

    def write(self, addr, data, tick=ASAP, resp=OKAY, strobe=None, watchdog=0, nowait=False,
              record=False, table_wait=TABLE_WAIT):
        flags = resp | (FLAG_STROBE if strobe is not None else 0) | (FLAG_NOWAIT if nowait else 0)
        flags |= FLAG_RECORD if record else 0
        aux = strobe if strobe is not None else 0
        self.op(OP_WRITE, tick, addr, data, aux, watchdog, flags)
        window = self.window(tick, WRITE_LANDS)
        if resp != OKAY or strobe not in (None, 0xF) or record:
            return
        if addr & ~3 == IRQ_STATUS and data & RUN_END_BIT:
            self.run_end_clears.append(window)
        self.track(addr, data, window, table_wait)

    def track(self, addr, data, window, table_wait=TABLE_WAIT):
        if addr == CTRL:
            self.change("acq_en", window, data & 1)
        elif addr == LINE_CFG:
            if model.LineConfig.valid_word(data):
                self.change("line_cfg", window, data & 0x33_3F3F)
        elif addr == OPEN_LO:
            self.staged["open"] = data
        elif addr == OPEN_HI:
            self.change("open", window, ((data & 0xF) << 32) | self.staged["open"])
        elif addr == CLOSE_LO:
            self.staged["close"] = data
        elif addr == CLOSE_HI:
            self.change("close", window, ((data & 0xF) << 32) | self.staged["close"])
        elif addr >= TABLE:
            entry = (addr - TABLE) >> 3
            if addr & 4:
                low_window = (window[0], window[1] + table_wait)
                self.change(("tbl", entry), low_window, (data << 32) | self.staged["table"])
            else:
                self.staged["table"] = data

    def read(self, addr, expect, tick=ASAP, mask=0xFFFFFFFF, resp=OKAY, either=False, nowait=False,
             alternative=0, conditional=False, watchdog=False):
        flags = resp | (FLAG_EITHER if either else 0) | (FLAG_NOWAIT if nowait else 0)
        flags |= FLAG_STROBE if watchdog else 0
        flags |= FLAG_RECORD if conditional else 0
        window = self.window(tick, READ_SAMPLES)
        if addr & ~3 == IRQ_STATUS and mask & RUN_END_BIT and resp == OKAY:
            expect = self.with_run_end(expect, window)
        self.op(OP_READ, tick, addr, watchdog if watchdog else alternative, expect, mask, flags)

    def with_run_end(self, expect, window):
        """IRQ_STATUS as read: bit 3 comes from the run ends and clears before the read. A
        bit 3 given by the caller must agree with the model."""
        def value(result):
            base = expect(result) if callable(expect) else expect
            bit = run_end_at(self, result, window)
            if base & RUN_END_BIT and not bit:
                raise Ambiguous(f"{self.name}: RUN_END expected by the case but not by the model at {window}")
            return base | bit
        return value

    def table(self, entries, tick=ASAP):
        for entry, value in sorted(entries.items()):
            self.write(TABLE + 8 * entry, value & 0xFFFFFFFF, tick)
            self.write(TABLE + 8 * entry + 4, value >> 32, tick)

    def thresholds(self, open_value, close_value, tick=ASAP):
        self.write(OPEN_LO, open_value & 0xFFFFFFFF, tick)
        self.write(OPEN_HI, open_value >> 32, tick if tick == ASAP else tick + 50)
        self.write(CLOSE_LO, close_value & 0xFFFFFFFF, tick if tick == ASAP else tick + 100)
        self.write(CLOSE_HI, close_value >> 32, tick if tick == ASAP else tick + 150)

    def sync(self):
        self.op(OP_SYNC)
        self.cursor = (0, 0)

    def set_tready(self, tick, mode, percent=100):
        self.op(OP_TREADY, tick, data=mode, aux=percent)
        self.tready.append((tick, mode, percent))

    def adc_on(self, start, stop):
        self.adc.append((start, stop))

    def core_reset(self, assert_tick, release_tick):
        self.op(OP_CORE_RESET, assert_tick, data=release_tick)
        self.core_resets.append((assert_tick, release_tick))
        self.cursor = (release_tick, release_tick)

    def ctl_reset(self, assert_tick, release_tick):
        self.op(OP_CTL_RESET, assert_tick, data=release_tick)
        self.ctl_resets.append((assert_tick, release_tick))
        for name in ("acq_en", "line_cfg", "open", "close"):
            self.change(name, (assert_tick + CTL_RESET_ACTS[0], assert_tick + CTL_RESET_ACTS[1]),
                        self.initial(name))
        self.staged = {"open": None, "close": None, "table": None}
        self.cursor = (release_tick, release_tick)

    def end(self, tick):
        self.op(OP_END, tick)

    # helpers for the core-side view

    def cycle_count(self, tick):
        origin = 0
        for assert_tick, release_tick in self.core_resets:
            if release_tick + 2 <= tick:
                origin = release_tick + 2
        return (tick - origin) % 256

    def core_in_reset(self, tick):
        return any(a <= tick < r + 2 for a, r in self.core_resets)

    def adc_valid(self, tick):
        return any(a <= tick < b for a, b in self.adc)

    def adc_delay(self, tick, delay):
        """From the slot at tick on, the ADC delivers each sample delay cycles (0 to 3) after
        its slot."""
        self.delays.append((tick, delay))

    def delay_at(self, tick):
        value = 0
        for start, delay in sorted(self.delays):
            if start <= tick:
                value = delay
        return value


# TIMELINE SIMULATION


class Result:
    def __init__(self):
        self.words = []
        self.events = []
        self.tiles = []
        self.energies = []
        self.runs = []
        self.lag_lines = []


def tready_rate(mode, percent, fast):
    if mode == TREADY_LOW:
        return 0.0
    if mode == TREADY_HIGH:
        return 1.0
    p = percent / 100
    return min(1.0, p * 1.1) if fast else p * 0.9


def readout_finish(sc, start, words, fast):
    time = start
    remaining = float(words) if fast else float(words) * 1.0 + 24
    schedule = sorted(sc.tready, key=lambda entry: entry[0])
    for index, (tick, mode, percent) in enumerate(schedule):
        segment_end = schedule[index + 1][0] if index + 1 < len(schedule) else 10**12
        if segment_end <= time:
            continue
        rate = tready_rate(mode, percent, fast)
        if rate <= 0:
            time = max(time, segment_end)
            continue
        span = segment_end - time
        if remaining <= rate * span:
            return time + remaining / rate
        remaining -= rate * span
        time = segment_end
    return 10**12


def tready_low_throughout(sc, low, high):
    schedule = sorted(sc.tready, key=lambda entry: entry[0])
    mode_at = [m for t, m, p in schedule if t <= low][-1]
    if mode_at != TREADY_LOW:
        return False
    return all(m == TREADY_LOW for t, m, p in schedule if low < t <= high)


def simulate(sc):
    width = chan_width()
    coeff = model.coefficients(width)
    result = Result()
    slots = []
    for tick in range(1, sc.length, 4):
        valid = sc.adc_valid(tick)
        time = tick + sc.delay_at(tick)
        slots.append((time, valid, sc.signal.word(tick) if valid else 0, sc.cycle_count(time),
                      sc.core_in_reset(time)))

    def acq_en(tick):
        return sc.value_at("acq_en", tick, tick + 8)

    frames, runs = model.acquisition(slots, acq_en)
    result.runs = runs
    run_end_events(sc, result)
    tiles = model.TileAssembly()
    readout = []
    state = {"finish": (-10**9, -10**9), "config": model.LineConfig(), "reset": 0}
    open_history = []
    known = {}
    resets = sorted(sc.core_resets)

    def apply_releases(before):
        while readout and readout[0]["finish"][1] < before:
            done = readout.pop(0)
            tiles.release(done["tile"])
            result.tiles.append(done)
            result.words.extend(done["words"])
            if done["finish"][1] > sc.length - 200:
                raise Ambiguous(f"{sc.name}: readout of event {done['event']} ends too late")

    def release_near(window, tile_index):
        for item in readout:
            finish = item["finish"]
            if item["tile"] == tile_index and finish[0] <= window[1] and finish[1] >= window[0]:
                return f"readout of tile {tile_index} ends in {finish} near line start {window}"
        return None

    def closed_tiles(window):
        while tiles.closed:
            index = tiles.closed.pop(0)
            tile = tiles.tiles[index]
            words = [[word, 0, tile.event] for word in tile.words()]
            words[-1][1] = 1
            last = state["finish"]
            start = (max(window[0], last[0]) + READOUT_START[0], max(window[1], last[1]) + READOUT_START[1])
            finish = (readout_finish(sc, start[0], len(words), True),
                      readout_finish(sc, start[1], len(words), False))
            state["finish"] = finish
            tile.state = "readout"
            readout.append({"tile": index, "words": words, "start": start, "finish": finish,
                            "event": tile.event, "close": window, "rows": tile.rows})

    def core_reset_before(window):
        while state["reset"] < len(resets) and resets[state["reset"]][0] <= window[1]:
            assert_tick = resets[state["reset"]][0]
            if assert_tick >= window[0]:
                raise Ambiguous(f"{sc.name}: core reset at {assert_tick} inside {window}")
            apply_releases(assert_tick)
            for item in readout:
                if item["start"][0] > assert_tick or tready_low_throughout(sc, item["start"][0], assert_tick):
                    result.events.append(("lost", (assert_tick, assert_tick), item["event"]))
                    continue
                first_word = readout_finish(sc, item["start"][1], 1, False)
                last_word = readout_finish(sc, item["start"][0], len(item["words"]), True)
                if first_word + CUT_MARGIN < assert_tick < last_word - CUT_MARGIN:
                    result.words.extend([word, last, event, 1] for word, last, event in item["words"])
                    result.events.append(("cut", (assert_tick, assert_tick), item["event"]))
                    for op in sc.ops:
                        if op[0] == OP_CORE_RESET and op[1] == assert_tick:
                            op[6] |= FLAG_CUT
                    continue
                raise Ambiguous(f"{sc.name}: core reset at {assert_tick} may come before the first word "
                                f"or after the last word of a readout")
            readout.clear()
            tiles.reset()
            state["finish"] = (-10**9, -10**9)
            open_history.clear()
            result.events.append(("core_reset", (assert_tick, assert_tick), None))
            state["reset"] += 1

    def event_open_at(window):
        value = False
        for end_window, after in open_history:
            if end_window[1] < window[0]:
                value = after
            elif end_window[0] > window[1]:
                break
            else:
                raise Ambiguous(f"{sc.name}: line end {end_window} near configuration load {window}")
        return value

    def log_events(first, window):
        for entry in tiles.log[first:]:
            result.events.append((entry[0], (window[0] + CROSSING[0], window[1] + CROSSING[1]), entry[1]))

    def finish_line(item):
        core_reset_before(item["end"])
        if item["reset"] != state["reset"]:
            return
        frame = item["frame"]
        if item["line"]:
            if item["doubt"]:
                energy = model.line_energy(item["pixels"], item["config"].select)
                if tiles.event_open or energy >= item["thresholds"][0]:
                    raise Ambiguous(f"{sc.name}: {item['doubt']}")
                item["stored"] = False
            first = len(tiles.log)
            energy, event_line = tiles.line_end(item["config"], item["pixels"], item["stored"],
                                                item["thresholds"])
            result.energies.append({"run": frame.run, "line": frame.index - 2, "energy": energy,
                                    "event": event_line, "stored": item["stored"], "end": item["end"],
                                    "thresholds": item["thresholds"], "config": item["config"]})
            log_events(first, item["end"])
            closed_tiles(item["end"])
        open_history.append((item["end"], tiles.event_open))

    previous = None
    for frame in frames:
        known[(frame.run, frame.index)] = frame
        load = (frame.end + CONFIG_LOAD[0], frame.end + CONFIG_LOAD[1])
        start = (frame.end + LINE_START[0], frame.end + LINE_START[1])
        end = (frame.end + 256 + LINE_END[0], frame.end + 256 + LINE_END[1])
        if frame.kind == "stop":
            load = (load[0], load[1] + STOP_SLACK)
            start = (start[0], start[1] + STOP_SLACK)
            end = (end[0], end[1] + STOP_SLACK)
        if previous is not None and previous["frame"].end != frame.start:
            finish_line(previous)
            previous = None
        core_reset_before(load)
        if frame.kind == "line" or (previous is not None and previous["line"]):
            if not event_open_at(load):
                state["config"] = model.LineConfig.from_word(sc.value_at("line_cfg", load[0], load[1]))
        config = state["config"]
        if previous is not None:
            finish_line(previous)
            if frame.kind == "line":
                direct = previous["config"]
                if not tiles.event_open:
                    direct = model.LineConfig.from_word(sc.value_at("line_cfg", load[0], load[1]))
                if direct != config:
                    result.lag_lines.append((frame.run, frame.index - 2))
        core_reset_before(start)
        apply_releases(start[0])
        is_line = frame.kind == "line"
        first = len(tiles.log)
        stored = tiles.line_start(is_line, config)
        doubt = release_near(start, tiles.write) if is_line else None
        log_events(first, start)
        closed_tiles(start)
        thresholds = (sc.value_at("open", start[0], start[1]), sc.value_at("close", start[0], start[1]))
        pixels = {}
        if is_line:
            older = known[(frame.run, frame.index - 1)]
            oldest = known[(frame.run, frame.index - 2)]
            spectra = model.line_spectra((frame.samples, older.samples, oldest.samples), width, coeff)

            def entry_at(entry, slot, load=load):
                value = sc.value_at(("tbl", entry), load[0] + 8 * slot - 8, load[1] + 8 * slot + 24)
                if value is None:
                    raise Ambiguous(f"{sc.name}: entry {entry} read before it was written")
                return value

            pixels = model.line_pixels(spectra, config, entry_at)
        previous = {"frame": frame, "config": config, "pixels": pixels, "stored": stored,
                    "thresholds": thresholds, "end": end, "line": is_line, "reset": state["reset"],
                    "doubt": doubt}
    if previous is not None:
        finish_line(previous)
    core_reset_before((10**10, 10**10))
    apply_releases(10**11)
    return result


def count(sc, result, kind, tick):
    """Value of a counter read at tick, from the core events and the control resets."""
    low, high = tick + READ_SAMPLES[0], tick + READ_SAMPLES[1]
    total = 0
    for name, window, _ in result.events:
        if name != kind:
            continue
        if window[0] <= high and window[1] >= low:
            raise Ambiguous(f"{sc.name}: {kind} at {window} near read at {tick}")
        if window[1] >= low:
            continue
        cleared = False
        for assert_tick, release_tick in sc.ctl_resets:
            if assert_tick > tick:
                continue
            span_end = release_tick + 8
            if window[0] <= span_end < window[1]:
                raise Ambiguous(f"{sc.name}: {kind} at {window} near the end of a control reset")
            if window[1] <= span_end:
                cleared = True
        if not cleared:
            total += 1
    return total


def events_of(result, kind):
    return [(window, value) for name, window, value in result.events if name == kind]


# RUN END


def run_end_events(sc, result):
    """RUN_END is set at every run end with both domains out of reset, however short the low
    of RUNNING before the next start. A run that a core reset ends records nothing, and so
    does a run end while ctl_rst_n is asserted. A run end followed by a start in the next core
    cycle is also listed as a single-cycle low."""
    for number, (start, end, kind) in enumerate(result.runs):
        if kind not in ("disable", "stop"):
            continue
        for assert_tick, release_tick in sc.core_resets:
            if end - 8 < assert_tick <= end + RUN_END_LANDS[1]:
                raise Ambiguous(f"{sc.name}: core reset at {assert_tick} near the flush end at {end}")
        recorded = True
        for assert_tick, release_tick in sc.ctl_resets:
            if end + RUN_END_LANDS[1] < assert_tick or end > release_tick + CTL_RESET_SEES:
                continue
            if assert_tick + 4 <= end <= release_tick - 4:
                recorded = False
            else:
                raise Ambiguous(f"{sc.name}: control reset {assert_tick}..{release_tick} near the flush end at {end}")
        if not recorded:
            continue
        window = (end + RUN_END_LANDS[0], end + RUN_END_LANDS[1])
        result.events.append(("run_end", window, number))
        following = [run[0] for run in result.runs if run[0] > end]
        if following and following[0] - end == 1:
            result.events.append(("run_low", window, number))


def run_end_at(sc, result, window):
    """Bit 3 of IRQ_STATUS for a read that samples in window."""
    changes = [(1, w) for w, _ in events_of(result, "run_end")]
    changes += [(0, w) for w in sc.run_end_clears]
    changes += [(0, (a + CTL_RESET_ACTS[0], r)) for a, r in sc.ctl_resets]
    if not any(value and low <= window[1] for value, (low, high) in changes):
        return 0
    for value, (low, high) in changes:
        if low <= window[1] and high >= window[0]:
            raise Ambiguous(f"{sc.name}: RUN_END {'set' if value else 'cleared'} at {low}..{high}, "
                            f"read in {window[0]}..{window[1]}")
    before = [c for c in changes if c[1][1] < window[0]]
    if not before:
        return 0
    last = max(before, key=lambda c: c[1][1])
    for value, (low, high) in before:
        if value != last[0] and high >= last[1][0]:
            raise Ambiguous(f"{sc.name}: RUN_END set and cleared together near {last[1]}")
    return RUN_END_BIT if last[0] else 0


def free_tick(sc, desired, busy=50):
    """First tick from desired at which an operation of that length meets no timed one."""
    spans = []
    for op in sc.ops:
        if op[1] == ASAP:
            continue
        length = BUSY.get(op[0], 0)
        if (op[0] == OP_WRITE and op[2] >= TABLE and op[2] & 4) or (op[0] == OP_READ and op[2] >= TABLE):
            length += TABLE_WAIT
        if op[6] & FLAG_NOWAIT:
            length = 0
        spans.append((op[1], op[1] + max(length, 1)))
    spans += [(a - busy, r + 8) for a, r in sc.ctl_resets]
    tick = desired
    moved = True
    while moved:
        moved = False
        for low, high in spans:
            if low < tick + busy and tick < high:
                tick = high
                moved = True
    if tick + busy > sc.length - 100:
        raise Ambiguous(f"{sc.name}: no room for a check after {desired}")
    return tick


def run_end_checks(sc, result, keep_last=False):
    """Read RUN_END after every run end and clear it, and read it clear after every run that
    a core reset ends."""
    ends = events_of(result, "run_end")
    for index, (window, _) in enumerate(ends):
        tick = free_tick(sc, window[1] + 8)
        sc.read(IRQ_STATUS, RUN_END_BIT, tick=tick, mask=RUN_END_BIT)
        if keep_last and index == len(ends) - 1:
            break
        tick = free_tick(sc, tick + 60)
        sc.write(IRQ_STATUS, RUN_END_BIT, tick=tick)
        tick = free_tick(sc, tick + 60)
        sc.read(IRQ_STATUS, 0, tick=tick, mask=RUN_END_BIT)
    for start, end, kind in result.runs:
        if kind == "reset":
            sc.read(IRQ_STATUS, 0, tick=free_tick(sc, end + 60), mask=RUN_END_BIT)


# OUTPUT

BUSY = {OP_WRITE: 50, OP_READ: 50, OP_POLL: 0, OP_SAME_CYCLE: 50}


def finalize(sc, result):
    head = []
    timed = []
    for op in sc.ops:
        (head if op[1] == ASAP else timed).append(op)
    timed.sort(key=lambda op: op[1])
    busy_until = -10**9
    for op in timed:
        if op[1] < busy_until:
            raise Ambiguous(f"{sc.name}: op {op[0]:#x} at {op[1]} while the previous op runs until {busy_until}")
        busy = BUSY.get(op[0], 0)
        if (op[0] == OP_WRITE and op[2] >= TABLE and op[2] & 4) or (op[0] == OP_READ and op[2] >= TABLE):
            busy += TABLE_WAIT
        if op[6] & FLAG_NOWAIT:
            busy = 0
        busy_until = op[1] + busy
    ops = head + timed
    for op in ops:
        for position in (3, 4):
            if callable(op[position]):
                op[position] = op[position](result)
    return ops


def hex_lines(values, digits, note):
    lines = [f"// {note}, generated by model/gen_cases.py", f"{len(values):0{digits}x}"]
    lines += [f"{value:0{digits}x}" for value in values]
    return "\n".join(lines) + "\n"


def show(result):
    for item in result.energies:
        mark = "E" if item["event"] else " "
        stored = "" if item["stored"] else " not stored"
        print(f"  run {item['run']} line {item['line']:3d} energy {item['energy']:12d} {mark} "
              f"end {item['end'][0]}{stored}")
    for name, window, value in result.events:
        print(f"  {name} {value} at {window}")


def write_case(sc, result):
    if result.lag_lines and not sc.lag_expected:
        raise Ambiguous(f"{sc.name}: lines {result.lag_lines} depend on when the event state reaches "
                        "the configuration load")
    ops = finalize(sc, result)
    samples = []
    for tick in range(1, sc.length, 4):
        valid = sc.adc_valid(tick)
        samples.append((sc.delay_at(tick) << 49) | (int(valid) << 48) | sc.signal.word(tick) if valid else 0)
    script = []
    for code, tick, addr, data, aux, mask, flags in ops:
        record = (code << 152) | ((tick & 0xFFFFFFFF) << 120) | ((addr & 0xFFFF) << 104)
        record |= ((data & 0xFFFFFFFF) << 72) | ((aux & 0xFFFFFFFF) << 40) | ((mask & 0xFFFFFFFF) << 8) | flags
        script.append(record)
    words = []
    for word, last, event, *cut in result.words:
        words.append((int(any(cut)) << 97) | (last << 96) | ((event & 0xFFFFFFFF) << 64) | word)
    (CASES / f"{sc.name}.samples.hex").write_text(hex_lines(samples, 13, f"{sc.name} sample slots"))
    (CASES / f"{sc.name}.script.hex").write_text(hex_lines(script, 40, f"{sc.name} bench operations"))
    (CASES / f"{sc.name}.tiles.hex").write_text(hex_lines(words, 25, f"{sc.name} tile words"))
    tiles = len(result.tiles)
    lines = sum(1 for e in result.energies)
    print(f"{sc.name}: {len(ops)} operations, {lines} lines, {tiles} tiles, {len(words)} words, "
          f"{sc.length} cycles")


# COMMON SETUP


def line_cfg(first=2, count=48, binning=0, select=0):
    return model.LineConfig(first, count, binning, select).word()


def setup(sc, entries, config, open_threshold, close_threshold, irq_enable=0, stall=3):
    sc.op(OP_AXI_STALL, data=stall)
    sc.write(IRQ_ENABLE, irq_enable)
    sc.write(LINE_CFG, config)
    sc.thresholds(open_threshold, close_threshold)
    sc.table(entries)
    sc.sync()


IRQ_BITS = {"open": 1, "tile": 2, "drop": 4, "run_end": RUN_END_BIT}


def irq_service(sc, result, kinds=("open",), start=0, after=-10**9, before=10**12):
    """Read and clear IRQ_STATUS after each group of core events, check that ctl_irq rises
    inside the line-end window and falls after the clear."""
    groups = {}
    for kind in kinds:
        for window, _ in events_of(result, kind):
            if after < window[0] and window[1] < before:
                groups[window] = groups.get(window, 0) | IRQ_BITS[kind]
    number = start
    for window in sorted(groups):
        bits = groups[window]
        tick = window[1] + 8
        sc.op(OP_RISE, tick, data=window[1] + 6, aux=window[0], mask=number)
        sc.read(IRQ_STATUS, bits, tick=tick, mask=bits)
        sc.write(IRQ_STATUS, bits, tick=tick + 60)
        sc.op(OP_IRQ, tick + 120, data=0)
        number += 1
    return number


# RUNS


def cell_pattern(center, width, dyes, rng):
    weights = {c: [rng.uniform(0.6, 1.0) for _ in range(4)] for c in range(2, 64)}

    def pattern(offset, carrier):
        pixel = carrier - 2
        shape = math.exp(-((pixel - center) / width) ** 2)
        return [shape * dyes[j] * weights[carrier][j] for j in range(4)]

    return pattern


def flat(frames, shape, level=1.0):
    def pattern(offset, carrier):
        return [level * v for v in shape(offset, carrier)]
    return pattern


def burst(frames, shape):
    def pattern(offset, carrier):
        envelope = math.sin(math.pi * (offset + 0.5) / frames)
        return [envelope * v for v in shape(offset, carrier)]
    return pattern


def workload():
    rng = random.Random(11)
    signal = Signal(101, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    bursts = [(4, 6), (16, 11), (33, 5), (44, 56), (110, 9), (124, 14), (140, 7), (151, 11)]
    for first, frames in bursts:
        center = rng.uniform(8, 40)
        dyes = [rng.uniform(30, 70) for _ in range(4)]
        signal.add(first, frames, burst(frames, cell_pattern(center, rng.uniform(5, 12), dyes, rng)))
    length = 257 + 256 * 172
    sc = Scenario("workload", length, signal)
    entries = signal.entries(range(2, 50))
    setup(sc, entries, line_cfg(), 250_000, 120_000, irq_enable=1)
    sc.set_tready(8, TREADY_RANDOM, 75)
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 257 + 256 * 166)
    sc.write(CTRL, 0, tick=257 + 256 * 165 + 128)
    result = simulate(sc)
    opens = events_of(result, "open")
    rises = irq_service(sc, result)
    lines_open = [e for e in result.energies if e["event"] and not any(
        p["event"] and p["run"] == e["run"] and p["line"] == e["line"] - 1 for p in result.energies)]
    first_line = lines_open[0]["line"]
    last_line = lines_open[-1]["line"]
    sc.op(OP_FIGURE, length - 600, data=last_line - first_line, aux=0, mask=rises - 1)
    sc.op(OP_RISES, length - 560, data=rises)
    sc.read(EVENT_COUNT, lambda r: count(sc, r, "open", length - 500), tick=length - 500)
    sc.read(TILE_COUNT, lambda r: count(sc, r, "tile", length - 420), tick=length - 420)
    sc.read(DROP_COUNT, 0, tick=length - 340)
    sc.read(STATUS, 0, tick=length - 260)
    run_end_checks(sc, result)
    sc.end(length - 100)
    return sc, result


def idle():
    signal = Signal(202, [])
    length = 24000
    sc = Scenario("idle", length, signal)
    sc.op(OP_AXI_STALL, data=3)
    sc.read(ID, RESET_VALUES[ID])
    sc.sync()
    sc.op(OP_QUIET, 8, data=1)
    rng = random.Random(5)
    tick = 64
    enable = 0
    config = RESET_VALUES[LINE_CFG]
    close = 0
    while tick < length - 600:
        choice = rng.randrange(5)
        if choice == 0:
            enable = rng.randrange(8)
            sc.write(IRQ_ENABLE, enable, tick=tick)
            sc.read(IRQ_ENABLE, enable, tick=tick + 80)
        elif choice == 1:
            first = rng.randrange(2, 40)
            config = line_cfg(first, rng.randrange(1, min(48, 64 - first) + 1), rng.randrange(4), rng.randrange(4))
            sc.write(LINE_CFG, config, tick=tick)
            sc.read(LINE_CFG, config, tick=tick + 80)
        elif choice == 2:
            close = rng.randrange(1 << 36)
            sc.write(CLOSE_LO, close & 0xFFFFFFFF, tick=tick)
            sc.write(CLOSE_HI, close >> 32, tick=tick + 80)
            sc.read(CLOSE_LO, close & 0xFFFFFFFF, tick=tick + 160)
            tick += 80
        elif choice == 3:
            sc.read(STATUS, 0, tick=tick)
            sc.read(EVENT_COUNT, 0, tick=tick + 80)
        else:
            sc.read(ID, RESET_VALUES[ID], tick=tick)
            sc.op(OP_IRQ, tick + 80, data=0)
        tick += 160
    sc.read(TILE_COUNT, 0, tick=length - 500)
    sc.read(IRQ_STATUS, 0, tick=length - 420)
    sc.end(length - 200)
    return sc, simulate(sc)


def binning_entries(signal):
    entries = signal.entries(range(10, 30), spare_seed=3)
    rows = [[2040, 600, 600, 600], [-2040, -600, -600, -600], [1024, 0, 0, 0], [300, -300, 300, -300]]
    for c in range(2, 10):
        for s in range(4):
            entries[4 * c + s] = model.make_entry(rows[s], signal.phase(c, s), c + s)
    return entries


def binning():
    rng = random.Random(33)
    signal = Signal(303, list(range(2, 10)) + list(range(10, 30)))
    signal.background(lambda offset, carrier: [3.0, 3.0, 2.0, 2.0] if carrier >= 10 else [4.0] * 4)
    for first, frames in [(5, 2), (14, 4), (25, 6)]:
        center = rng.uniform(6, 20)
        shape = cell_pattern(center, 30, [40, 60, 40, 40], rng)
        signal.add(first, frames, flat(frames, lambda o, c, shape=shape: shape(o, c - 8) if c >= 10 else [0] * 4))
    signal.add(48, 11, flat(11, lambda o, c: [300.0, 300.0, 300.0, 300.0] if c < 10 else [0] * 4))
    length = 257 + 256 * 66
    sc = Scenario("binning", length, signal)
    setup(sc, binning_entries(signal), line_cfg(10, 20, 1, 1), 300_000, 150_000, irq_enable=0)
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 257 + 256 * 62)
    sc.write(LINE_CFG, line_cfg(2, 8, 3, 2), tick=256 * 40 + 120)
    sc.thresholds(20_000_000, 8_000_000, tick=256 * 41 + 30)
    sc.write(CTRL, 0, tick=257 + 256 * 61 + 128)
    result = simulate(sc)
    sc.read(EVENT_COUNT, lambda r: count(sc, r, "open", length - 500), tick=length - 500)
    sc.read(TILE_COUNT, lambda r: count(sc, r, "tile", length - 420), tick=length - 420)
    sc.read(STATUS, 0, tick=length - 340)
    run_end_checks(sc, result, keep_last=True)
    sc.end(length - 100)
    return sc, result


def cells(signal, bursts, seed, dyes=(30, 70)):
    rng = random.Random(seed)
    for first, frames in bursts:
        center = rng.uniform(8, 40)
        levels = [rng.uniform(*dyes) for _ in range(4)]
        signal.add(first, frames, flat(frames, cell_pattern(center, rng.uniform(6, 12), levels, rng)))


def core_reset_run():
    signal = Signal(404, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    cells(signal, [(4, 4), (12, 4), (20, 4), (36, 4), (44, 36), (94, 4)], 44)
    length = 256 * 114
    sc = Scenario("core_reset", length, signal)
    entries = signal.entries(range(2, 50))
    spare = TABLE + 8 * 5
    setup(sc, entries, line_cfg(), 250_000, 120_000, irq_enable=7)
    sc.write(spare, 0x1111_2222)
    sc.write(spare + 4, 0x3333_4444)
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 256 * 104)
    sc.set_tready(256 * 19, TREADY_LOW)

    # First reset: release one edge before a ctl_clk edge, after three events
    first_assert = 256 * 30 + 160
    first_release = first_assert + 199
    sc.write(spare, 0x5555_6666, tick=first_assert - 120)
    sc.core_reset(first_assert, first_release)
    sc.read(STATUS, 0x2, tick=first_assert + 10)
    sc.read(TABLE + 8 * 9, 0, tick=first_assert + 60, resp=SLVERR, mask=0)
    sc.write(spare + 4, 0x7777_8888, tick=first_release, record=True, nowait=True, watchdog=200)
    sc.read(EVENT_COUNT, 3, tick=first_release, nowait=True)
    sc.read(IRQ_STATUS, 0, tick=first_release + 100)
    sc.read(spare + 4, 0x7777_8888, tick=first_release + 160, conditional=True, alternative=0x3333_4444)
    sc.read(spare, 0x5555_6666, tick=first_release + 280)

    # Second reset: release on a ctl_clk edge, after two more events
    second_assert = first_release + 2 + 256 * 57 + 160
    second_release = second_assert + 70
    while second_release % 4 != 2:
        second_release += 1
    sc.core_reset(second_assert, second_release)
    sc.read(spare + 4, 0x7777_8888, tick=second_release, either=True, nowait=True,
            conditional=True, alternative=0x3333_4444)
    sc.write(IRQ_ENABLE, 7, tick=second_release, nowait=True)
    sc.set_tready(second_release + 60, TREADY_HIGH)
    sc.read(IRQ_STATUS, 0, tick=second_release + 100)
    sc.write(CTRL, 0, tick=second_release + 2 + 256 * 11 + 128)

    # Third reset: the last tile waits for the stream and is cut in the middle of its words
    sc.set_tready(256 * 100, TREADY_LOW)
    sc.set_tready(256 * 106, TREADY_HIGH)
    third_assert = 256 * 106 + 130
    sc.core_reset(third_assert, third_assert + 60)
    sc.op(OP_QUIET, third_assert + 2, data=1)
    sc.read(STATUS, 0x2, tick=third_assert + 10)
    sc.read(STATUS, 0, tick=third_assert + 120)
    result = simulate(sc)
    if len(events_of(result, "cut")) != 1:
        raise Ambiguous("core_reset: the third reset does not cut a tile")
    rises = irq_service(sc, result, ("open", "tile", "drop"))
    sc.op(OP_RISES, length - 700, data=rises)
    for offset, (register, kind) in enumerate([(EVENT_COUNT, "open"), (TILE_COUNT, "tile"), (DROP_COUNT, "drop")]):
        tick = length - 600 + 80 * offset
        sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
    sc.read(STATUS, 0, tick=length - 340)
    # RUN_END of the last run is kept through the third reset
    run_end_checks(sc, result, keep_last=True)
    sc.read(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, third_assert + 140), mask=RUN_END_BIT)
    sc.end(length - 100)
    return sc, result


def reconfigure(sc, tick, config, thresholds, irq_enable):
    sc.write(LINE_CFG, config, tick=tick)
    sc.thresholds(thresholds[0], thresholds[1], tick=tick + 50)
    sc.write(IRQ_ENABLE, irq_enable, tick=tick + 250)


def ctl_reset_run():
    signal = Signal(505, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    cells(signal, [(3, 4), (9, 14), (28, 12), (48, 4)], 55)
    length = 256 * 62
    sc = Scenario("ctl_reset", length, signal)
    entries = signal.entries(range(2, 50))
    thresholds = (250_000, 120_000)
    setup(sc, entries, line_cfg(), *thresholds, irq_enable=3)
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 256 * 60)
    sc.set_tready(256 * 7 + 128, TREADY_LOW)

    # First reset: release after an even core edge (a ctl_clk edge)
    first = (256 * 14 + 160, 256 * 14 + 200)
    sc.ctl_reset(*first)
    sc.write(IRQ_ENABLE, 2, tick=first[1], nowait=True)
    sc.read(LINE_CFG, RESET_VALUES[LINE_CFG], tick=first[1], nowait=True)
    sc.read(CTRL, 0, tick=first[1] + 60)
    sc.read(OPEN_HI, 0xF, tick=first[1] + 120)
    sc.set_tready(256 * 17, TREADY_HIGH)
    sc.op(OP_POLL, 256 * 20, STATUS, data=60, aux=0, mask=0xF)
    reconfigure(sc, 256 * 21 + 20, line_cfg(), thresholds, 3)
    sc.write(CTRL, 1, tick=256 * 23 + 64)

    # Second reset: release after an odd core edge, between ctl_clk edges
    second = (256 * 34 + 160, 256 * 34 + 201)
    sc.ctl_reset(*second)
    sc.read(EVENT_COUNT, 0, tick=second[1], nowait=True)
    sc.write(IRQ_ENABLE, 2, tick=second[1], nowait=True)
    sc.op(OP_POLL, 256 * 39, STATUS, data=60, aux=0, mask=0xF)
    reconfigure(sc, 256 * 40 + 20, line_cfg(), thresholds, 3)
    sc.write(CTRL, 1, tick=256 * 42 + 64)
    sc.write(CTRL, 0, tick=256 * 57 + 128)
    result = simulate(sc)
    rises = irq_service(sc, result, ("open", "tile"), before=first[0])
    rises = irq_service(sc, result, ("tile",), start=rises, after=first[1], before=256 * 21)
    rises = irq_service(sc, result, ("open", "tile"), start=rises, after=256 * 21 + 300, before=second[0])
    rises = irq_service(sc, result, ("tile",), start=rises, after=second[1], before=256 * 40)
    rises = irq_service(sc, result, ("open", "tile"), start=rises, after=256 * 40 + 300)
    sc.op(OP_RISES, length - 700, data=rises)
    for offset, (register, kind) in enumerate([(EVENT_COUNT, "open"), (TILE_COUNT, "tile")]):
        tick = length - 600 + 80 * offset
        sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
    sc.read(STATUS, 0, tick=length - 340)
    run_end_checks(sc, result)
    sc.end(length - 100)
    return sc, result


def table_run():
    signal = Signal(606, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    cells(signal, [(12, 18)], 66)
    length = 256 * 40
    sc = Scenario("table", length, signal)
    entries = signal.entries(range(2, 50))
    setup(sc, entries, line_cfg(), 250_000, 120_000, irq_enable=1)

    # Table access with acquisition enabled and no samples
    sc.write(CTRL, 1, tick=64)
    sc.write(TABLE + 8 * 6, 0x0123_4567, tick=140)
    sc.write(TABLE + 8 * 6 + 4, 0x89AB_CDEF, tick=260, watchdog=40)
    sc.read(TABLE + 8 * 6 + 4, 0x89AB_CDEF, tick=380, watchdog=40)
    sc.read(TABLE + 8 * 6, 0x0123_4567, tick=500, watchdog=40)
    sc.write(CTRL, 0, tick=620)
    sc.read(STATUS, 0, tick=680)

    # Table access during full-rate acquisition, at several phases of a line
    sc.write(CTRL, 1, tick=256 * 3 + 64)
    sc.adc_on(256 * 3 + 1, 256 * 38)
    for number, phase in enumerate((10, 70, 130, 190, 250)):
        tick = 256 * (6 + number) + phase
        sc.write(TABLE + 8 * 7, 0x0F0F_0000 + number, tick=tick)
        sc.write(TABLE + 8 * 7 + 4, number, tick=tick + 50, watchdog=160)
        sc.read(TABLE + 8 * 7 + 4 * (number % 2), number if number % 2 else 0x0F0F_0000 + number,
                tick=tick + 170, watchdog=160, nowait=True)

    # Table rewrite during an open event, one entry a line, read before or after in the line
    changes = [(18, 30, 0), (19, 32, 1), (20, 30, 2), (21, 32, 3)]
    for grid, carrier, stream in changes:
        row, phase = model.entry_fields(entries[4 * carrier + stream])
        new_row = [max(-2048, min(2047, v * 3 // 2 - 100)) for v in row]
        value = model.make_entry(new_row, (phase + 64) % 1024, 17)
        sc.write(TABLE + 8 * (4 * carrier + stream), value & 0xFFFFFFFF, tick=256 * (grid - 1) + 230)
        sc.write(TABLE + 8 * (4 * carrier + stream) + 4, value >> 32, tick=256 * grid + 110)
    sc.write(CTRL, 0, tick=256 * 34 + 128)
    result = simulate(sc)
    rises = irq_service(sc, result)
    sc.op(OP_RISES, length - 700, data=rises)
    sc.read(EVENT_COUNT, lambda r: count(sc, r, "open", length - 600), tick=length - 600)
    sc.read(TABLE + 8 * (4 * 30 + 2) + 4, lambda r: value_high(sc, 4 * 30 + 2), tick=length - 520)
    sc.read(STATUS, 0, tick=length - 340)
    run_end_checks(sc, result)
    sc.end(length - 100)
    return sc, result


def value_high(sc, entry):
    return sc.value_at(("tbl", entry), 10**9, 10**9) >> 32


def registers_run():
    signal = Signal(707, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    cells(signal, [(6, 6), (20, 4)], 77)
    length = 256 * 36
    sc = Scenario("registers", length, signal)
    entries = signal.entries(range(2, 50))
    sc.op(OP_AXI_STALL, data=3)
    for addr, value in RESET_VALUES.items():
        sc.read(addr, value)
    sc.read(ID + 2, RESET_VALUES[ID])

    # LINE_CFG limits
    for first, count_value in [(1, 10), (0, 48), (2, 0), (2, 49), (17, 48), (40, 25), (63, 2), (9, 63)]:
        sc.write(LINE_CFG, line_cfg(first, count_value), resp=SLVERR)
        sc.read(LINE_CFG, RESET_VALUES[LINE_CFG])
    for first, count_value, binning_code, select in [(16, 48, 3, 3), (63, 1, 2, 1), (2, 1, 1, 2)]:
        sc.write(LINE_CFG, line_cfg(first, count_value, binning_code, select))
        sc.read(LINE_CFG, line_cfg(first, count_value, binning_code, select))
    sc.write(LINE_CFG + 1, line_cfg())
    sc.read(LINE_CFG + 3, line_cfg())

    # Byte strobes, unmapped addresses and read-only bits
    for strobe in (0x1, 0x0, 0xE, 0x7):
        sc.write(CTRL, 1, strobe=strobe, resp=SLVERR)
    sc.write(IRQ_ENABLE, 7, strobe=0x3, resp=SLVERR)
    sc.read(CTRL, 0)
    sc.read(IRQ_ENABLE, 0)
    sc.write(IRQ_ENABLE, 0xFFFF_FFFF)
    sc.read(IRQ_ENABLE, 0xF)
    sc.write(IRQ_ENABLE, 0)
    sc.write(IRQ_STATUS, 0xFFFF_FFFF)
    sc.read(IRQ_STATUS, 0)
    sc.write(TABLE + 8 * 3, 0xAAAA_5555)
    sc.write(TABLE + 8 * 3 + 4, 0x1234_5678)
    sc.write(TABLE + 8 * 3, 0xBBBB_6666)
    sc.write(TABLE + 8 * 3 + 4, 0x0BAD_0BAD, strobe=0xC, resp=SLVERR)
    sc.read(TABLE + 8 * 3 + 4, 0x1234_5678)
    sc.read(TABLE + 8 * 3, 0xAAAA_5555)
    for addr in (0x034, 0x100, 0x7FC):
        sc.read(addr, 0, resp=SLVERR)
    sc.write(0x040, 0xFFFF_FFFF, resp=SLVERR)
    sc.write(CTRL, 0xFFFF_FFFE)
    sc.read(CTRL, 0)

    # Read and write of one register together
    sc.op(OP_SAME_CYCLE, ASAP, IRQ_ENABLE, data=5, aux=0)
    sc.read(IRQ_ENABLE, 5)
    sc.op(OP_SAME_CYCLE, ASAP, LINE_CFG, data=line_cfg(4, 20), aux=line_cfg())
    sc.read(LINE_CFG, line_cfg(4, 20))
    sc.write(IRQ_ENABLE, 0)
    sc.write(LINE_CFG, line_cfg())
    sc.thresholds(0xFFFF_FFFF, 120_000)
    sc.table(entries)
    sc.sync()

    # Threshold staging: the half-written value would open an event, old and new never do
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 256 * 34)
    sc.write(OPEN_LO, 250_000, tick=256 * 8 + 100)
    sc.read(OPEN_LO, 0xFFFF_FFFF, tick=256 * 8 + 160)
    sc.read(OPEN_HI, 0, tick=256 * 8 + 220)
    sc.write(OPEN_HI, 1, tick=256 * 12 + 100)
    sc.read(OPEN_LO, 250_000, tick=256 * 12 + 160)
    sc.read(OPEN_HI, 1, tick=256 * 12 + 220)
    sc.write(OPEN_LO, 250_000, tick=256 * 15 + 30)
    sc.write(OPEN_HI, 0, tick=256 * 15 + 100)
    sc.write(CTRL, 0, tick=256 * 31 + 128)
    result = simulate(sc)

    # Interrupt status, enable and write-one-to-clear around one event and its tile
    opened = events_of(result, "open")
    tiled = events_of(result, "tile")
    if len(opened) != 1 or len(tiled) != 1:
        raise Ambiguous("registers: expected one event and one tile")
    tick = opened[0][0][1] + 10
    sc.read(IRQ_STATUS, 1, tick=tick)
    sc.op(OP_IRQ, tick + 60, data=0)
    sc.write(IRQ_ENABLE, 1, tick=tick + 70)
    sc.op(OP_IRQ, tick + 130, data=1)
    sc.write(IRQ_STATUS, 0, tick=tick + 140)
    sc.write(IRQ_STATUS, 6, tick=tick + 200)
    sc.read(IRQ_STATUS, 1, tick=tick + 260)
    sc.op(OP_IRQ, tick + 320, data=1)
    sc.write(IRQ_STATUS, 1, tick=tick + 330)
    sc.read(IRQ_STATUS, 0, tick=tick + 390)
    sc.op(OP_IRQ, tick + 450, data=0)
    if tiled[0][0][0] < tick + 500:
        raise Ambiguous("registers: the tile closes too soon after the event opens")
    tick = tiled[0][0][1] + 10
    sc.read(IRQ_STATUS, 2, tick=tick)
    sc.op(OP_IRQ, tick + 60, data=0)
    sc.write(IRQ_ENABLE, 6, tick=tick + 70)
    sc.op(OP_IRQ, tick + 130, data=1)
    sc.write(IRQ_STATUS, 7, tick=tick + 140)
    sc.read(IRQ_STATUS, 0, tick=tick + 200)
    sc.op(OP_IRQ, tick + 260, data=0)
    sc.read(EVENT_COUNT, 1, tick=length - 500)
    sc.read(TILE_COUNT, 1, tick=length - 420)
    sc.read(DROP_COUNT, 0, tick=length - 340)

    # RUN_END of the run enabled after it is set
    ends = events_of(result, "run_end")
    if len(ends) != 1:
        raise Ambiguous("registers: expected one run end")
    tick = free_tick(sc, ends[0][0][1] + 8)
    sc.read(IRQ_STATUS, RUN_END_BIT, tick=tick)
    tick = free_tick(sc, tick + 60)
    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=tick)
    sc.op(OP_IRQ, free_tick(sc, tick + 60, 1), data=1)
    tick = free_tick(sc, tick + 60)
    sc.write(IRQ_STATUS, RUN_END_BIT, tick=tick)
    sc.op(OP_IRQ, free_tick(sc, tick + 60, 1), data=0)
    sc.end(length - 100)
    return sc, result


def stalls_run():
    signal = Signal(808, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    cells(signal, [(3, 6), (14, 5), (24, 4), (32, 4), (40, 7), (62, 5)], 88)
    length = 256 * 74
    sc = Scenario("stalls", length, signal)
    entries = signal.entries(range(2, 50))
    setup(sc, entries, line_cfg(), 250_000, 120_000, irq_enable=7, stall=8)
    sc.set_tready(8, TREADY_RANDOM, 40)
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 256 * 70)
    sc.set_tready(256 * 20, TREADY_LOW)
    sc.set_tready(256 * 52, TREADY_RANDOM, 60)
    sc.write(CTRL, 0, tick=256 * 69 + 128)
    result = simulate(sc)
    rises = irq_service(sc, result, ("open", "tile", "drop"))
    sc.op(OP_RISES, length - 700, data=rises)
    for offset, (register, kind) in enumerate([(EVENT_COUNT, "open"), (TILE_COUNT, "tile"), (DROP_COUNT, "drop")]):
        tick = length - 600 + 80 * offset
        sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
    sc.read(STATUS, 0, tick=length - 340)
    run_end_checks(sc, result)
    sc.end(length - 100)
    return sc, result


def stop_run():
    signal = Signal(909, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    cells(signal, [(3, 4), (8, 12)], 99)

    # Later runs end by a stop at several points of a frame, each with an event open. The
    # ADC comes back mid-frame, so each run starts at the next frame slot whatever the
    # flush length.
    phases = (0, 5, 9, 36)
    first_run = 26
    stride = 10
    cells(signal, [(first_run + stride * number, 6) for number in range(len(phases))], 98, dyes=(110, 160))
    length = 256 * (first_run + stride * len(phases) + 6)
    sc = Scenario("stop", length, signal)
    entries = signal.entries(range(2, 50))
    setup(sc, entries, line_cfg(), 250_000, 120_000, irq_enable=3)
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 256 * 12 + 150)
    sc.write(CTRL, 0, tick=256 * 12 + 60)
    sc.read(STATUS, 1, tick=256 * 12 + 200, mask=1)
    sc.op(OP_POLL, 256 * 17, STATUS, data=80, aux=0, mask=1)
    sc.op(OP_POLL, 256 * 19, STATUS, data=80, aux=0, mask=0xF)
    sc.op(OP_QUIET, 256 * 21, data=1)
    sc.read(EVENT_COUNT, 1, tick=256 * 22)
    sc.read(TILE_COUNT, 1, tick=256 * 22 + 80)
    sc.read(STATUS, 0, tick=256 * 22 + 160)
    sc.read(CTRL, 0, tick=256 * 22 + 240)
    sc.op(OP_QUIET, 256 * 24, data=0)
    sc.write(CTRL, 1, tick=256 * 24 + 64)
    for number, phase in enumerate(phases):
        start = 256 * (first_run + stride * number)
        sc.adc_on(start - 127, start + 1 + 256 * 6 + 4 * phase)
    sc.write(CTRL, 0, tick=length - 256 * 3)
    result = simulate(sc)
    aborted = [t for t in result.tiles if (t["words"][0][0] >> 28) & 1]
    if len(aborted) != 1 + len(phases):
        raise Ambiguous(f"stop: {len(aborted)} aborted tiles")
    rises = irq_service(sc, result, ("open", "tile"))
    sc.op(OP_RISES, length - 700, data=rises)
    for offset, (register, kind) in enumerate([(EVENT_COUNT, "open"), (TILE_COUNT, "tile")]):
        tick = length - 600 + 80 * offset
        sc.read(register, lambda r, kind=kind, tick=tick: count(sc, r, kind, tick), tick=tick)
    sc.read(STATUS, 0, tick=length - 440)
    sc.read(CTRL, 0, tick=length - 360)
    run_end_checks(sc, result)
    sc.end(length - 100)
    return sc, result


def phase_run():
    signal = Signal(1010, range(2, 50), noise=0)
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    rng = random.Random(1010)
    shape = cell_pattern(24, 9, [50, 60, 40, 55], rng)
    signal.add(5, 4, flat(4, shape))
    signal.add(22, 4, flat(4, shape))
    length = 256 * 36
    sc = Scenario("phase", length, signal)
    entries = signal.entries(range(2, 50))
    setup(sc, entries, line_cfg(), 250_000, 120_000, irq_enable=1)
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, 256 * 34)
    sc.write(CTRL, 0, tick=256 * 12 + 100)
    sc.op(OP_POLL, 256 * 16, STATUS, data=40, aux=0, mask=0xF)
    sc.write(CTRL, 1, tick=256 * 17 + 180)
    sc.write(CTRL, 0, tick=256 * 31 + 100)
    result = simulate(sc)
    if [r[0] for r in result.runs] != [257, 256 * 18 + 1]:
        raise Ambiguous(f"phase: runs start at {result.runs}")
    pixels = [[word for word, _, _ in tile["words"][1:]] for tile in result.tiles]
    if len(pixels) != 2 or pixels[0] != pixels[1]:
        raise Ambiguous("phase: the two runs do not give the same pixels")
    rises = irq_service(sc, result)
    sc.op(OP_RISES, length - 700, data=rises)
    sc.read(EVENT_COUNT, 2, tick=length - 600)
    sc.read(STATUS, 0, tick=length - 440)
    run_end_checks(sc, result)
    sc.end(length - 100)
    return sc, result


def run_end_run():
    signal = Signal(1212, range(2, 50))
    signal.background(lambda offset, carrier: [3.0, 2.0, 2.0, 1.5])
    frame = 256
    length = frame * 122
    sc = Scenario("run_end", length, signal)
    entries = signal.entries(range(2, 50))
    setup(sc, entries, line_cfg(), (1 << 36) - 1, 0, irq_enable=RUN_END_BIT)
    rises = 0

    # Disable, then ACQ_EN set again during the flush
    sc.write(CTRL, 1, tick=64)
    sc.adc_on(1, frame * 20 + 100)
    sc.write(CTRL, 0, tick=frame * 4 + 100)
    sc.write(CTRL, 1, tick=frame * 8 + 64)
    sc.write(CTRL, 0, tick=frame * 12 + 100)
    sc.write(CTRL, 1, tick=frame * 13 + 200)
    sc.read(STATUS, 0, tick=frame * 15 + 170, mask=1)
    sc.read(STATUS, 1, tick=frame * 16 + 60, mask=1)

    # Stream stops with ACQ_EN held, twice without a clear in between
    sc.adc_on(frame * 23 + 50, frame * 26 + 150)
    sc.adc_on(frame * 29 + 50, frame * 32 + 150)
    sc.adc_on(frame * 36 + 50, frame * 42 + 130)

    # Core reset in a run, then a core reset in the flush
    sc.core_reset(frame * 39 + 150, frame * 39 + 230)
    sc.read(STATUS, 2, tick=frame * 39 + 160)
    sc.read(IRQ_STATUS, 0, tick=frame * 39 + 230, nowait=True)
    sc.write(CTRL, 0, tick=frame * 41 + 100)
    flush_reset = (frame * 42 + 160, frame * 42 + 240)
    sc.core_reset(*flush_reset)
    sc.read(STATUS, 2, tick=flush_reset[0] + 10)
    sc.read(IRQ_STATUS, 0, tick=flush_reset[1], nowait=True)
    sc.read(IRQ_STATUS, 0, tick=frame * 45)

    # Control reset in a run, flush ending after the release
    sc.adc_on(frame * 46, frame * 76)
    sc.write(CTRL, 1, tick=frame * 46 + 64)
    sc.write(CTRL, 0, tick=frame * 49 + 100)
    sc.write(CTRL, 1, tick=frame * 53 + 64)
    ctl_first = (frame * 56 + 100, frame * 56 + 140)
    sc.ctl_reset(*ctl_first)
    sc.read(IRQ_STATUS, 0, tick=ctl_first[1], nowait=True)
    sc.read(IRQ_ENABLE, 0, tick=ctl_first[1] + 60)
    sc.op(OP_IRQ, ctl_first[1] + 120, data=0)

    # Control reset held over a flush end
    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=frame * 60 + 100)
    sc.write(CTRL, 1, tick=frame * 61 + 64)
    sc.write(CTRL, 0, tick=frame * 64 + 100)
    ctl_second = (frame * 65 + 150, frame * 67 + 150)
    sc.ctl_reset(*ctl_second)
    sc.read(IRQ_STATUS, 0, tick=ctl_second[1] + 100)
    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=ctl_second[1] + 160)

    # Clears of RUN_END in a row around its set, at eight phases
    sc.op(OP_AXI_STALL, frame * 68 + 160, data=0)
    sweeps = []
    for number in range(8):
        base = frame * (69 + 4 * number)
        sc.write(CTRL, 1, tick=base + 64)
        sc.write(CTRL, 0, tick=base + frame + 100)
        sweeps.append(base + frame * 4)
    sc.adc_on(frame * 76, frame * 126)

    # RUNNING low for one core cycle: the ADC comes back one cycle later during a flush that
    # ACQ_EN does not wait for, once at each parity of the control clock
    sc.write(IRQ_ENABLE, 0, tick=frame * 102 + 100)
    sc.adc_delay(frame * 103, 3)
    sc.write(CTRL, 1, tick=frame * 103 + 64)
    sc.write(CTRL, 0, tick=frame * 104 + 100)
    sc.write(CTRL, 1, tick=frame * 105 + 100)
    sc.adc_delay(frame * 106, 0)
    sc.write(CTRL, 0, tick=frame * 107 + 100)
    sc.adc_delay(frame * 109, 2)
    sc.write(CTRL, 1, tick=frame * 110 + 100)
    sc.write(CTRL, 0, tick=frame * 111 + 100)
    sc.write(CTRL, 1, tick=frame * 112 + 100)
    sc.adc_delay(frame * 113, 3)
    sc.write(CTRL, 0, tick=frame * 114 + 100)
    result = simulate(sc)
    ends = [window for window, _ in events_of(result, "run_end")]
    lows = [window for window, _ in events_of(result, "run_low")]
    if len(ends) != 19 or len(lows) != 2:
        raise Ambiguous(f"run_end: {len(ends)} run ends, {len(lows)} of them single-cycle lows")

    # Rises and clears for the first three ends
    rises = irq_service(sc, result, ("run_end",), before=ends[3][0])

    # Two stops, one rise, one clear
    sc.op(OP_RISE, ends[3][1] + 8, data=ends[3][1] + 6, aux=ends[3][0], mask=rises)
    rises += 1
    sc.read(IRQ_STATUS, RUN_END_BIT, tick=ends[3][1] + 8)
    sc.op(OP_IRQ, ends[4][0] - 60, data=1)
    sc.read(IRQ_STATUS, RUN_END_BIT, tick=ends[4][1] + 8)
    sc.write(IRQ_STATUS, RUN_END_BIT, tick=ends[4][1] + 68)
    sc.op(OP_IRQ, ends[4][1] + 128, data=0)

    # Bit left set into the first control reset, which clears it and the enable
    sc.op(OP_RISE, ends[5][1] + 8, data=ends[5][1] + 6, aux=ends[5][0], mask=rises)
    rises += 1
    sc.op(OP_IRQ, ctl_first[0] - 20, data=1)
    sc.read(IRQ_STATUS, RUN_END_BIT, tick=ends[6][1] + 8)
    sc.op(OP_IRQ, ends[6][1] + 68, data=0)
    enable = frame * 60 + 100
    sc.op(OP_RISE, enable + 60, data=enable + 36, aux=enable + 2, mask=rises)
    rises += 1
    sc.read(IRQ_ENABLE, RUN_END_BIT, tick=enable + 60)
    sc.write(IRQ_STATUS, RUN_END_BIT, tick=enable + 120)
    sc.op(OP_IRQ, enable + 180, data=0)

    # Clears in a row from before the set until after it, with no stall; each write waits
    # for the one before, so they follow back to back
    for number, start in enumerate(sweeps):
        window = ends[7 + number]
        if abs(window[0] - start) > frame // 2:
            raise Ambiguous(f"run_end: sweep {number} misses the run end at {window}")
        first = window[0] - 16 + 2 * number
        clears = len(sc.run_end_clears)
        for index in range(16):
            sc.write(IRQ_STATUS, RUN_END_BIT, tick=first + 2 * index, nowait=True)
        del sc.run_end_clears[clears:]
        sc.run_end_clears.append((first, first + 150))
        sc.op(OP_RISE, first + 170, data=window[1] + 6, aux=window[0], mask=rises)
        rises += 1
        sc.write(IRQ_STATUS, RUN_END_BIT, tick=first + 180)
        sc.op(OP_IRQ, first + 240, data=0)
        sc.read(IRQ_STATUS, 0, tick=first + 250)
    sc.op(OP_AXI_STALL, sweeps[-1] + 480, data=3)

    # RUN_END set by each single-cycle low and again by the next run's end
    for low in lows:
        window = ends[ends.index(low) + 1]
        sc.write(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, low[0] - 160))
        sc.read(IRQ_STATUS, 0, tick=free_tick(sc, low[0] - 100))
        sc.read(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, low[1] + 8))
        sc.read(STATUS, 1, tick=free_tick(sc, low[1] + 60), mask=1)
        sc.write(IRQ_STATUS, RUN_END_BIT, tick=free_tick(sc, low[1] + 120))
        sc.read(IRQ_STATUS, 0, tick=free_tick(sc, low[1] + 180))
        sc.write(IRQ_STATUS, RUN_END_BIT, tick=window[0] - 100)
        sc.read(IRQ_STATUS, 0, tick=window[0] - 40)
        sc.read(IRQ_STATUS, RUN_END_BIT, tick=window[1] + 8)
    enable = ends[-1][1] + 68
    sc.write(IRQ_ENABLE, RUN_END_BIT, tick=enable)
    sc.op(OP_RISE, enable + 60, data=enable + 36, aux=enable + 2, mask=rises)
    rises += 1
    sc.op(OP_IRQ, enable + 120, data=1)
    sc.op(OP_RISES, length - 700, data=rises)
    sc.read(STATUS, 0, tick=length - 600)
    sc.end(length - 100)
    return sc, result


GEOMETRY = [(2, 47, 0, 1), (17, 47, 1, 2), (63, 1, 0, 3), (62, 2, 0, 0), (61, 3, 2, 1), (18, 46, 0, 2),
            (40, 5, 0, 3), (51, 13, 1, 0), (34, 30, 0, 1), (27, 23, 0, 2)]


def config_run():
    signal = Signal(1111, range(2, 64))
    signal.background(lambda offset, carrier: [3.0, 3.0, 2.0, 1.5])
    cells(signal, [(4, 12), (24, 4), (34, 8), (50, 14)], 111, dyes=(40, 80))
    geometry_start = 72
    geometry_frames = 4
    length = 256 * (geometry_start + 4 + geometry_frames * len(GEOMETRY) + 6)
    entries = signal.entries(range(2, 64))

    def build(split_line):
        sc = Scenario("config", length, signal)
        sc.lag_expected = True
        setup(sc, entries, line_cfg(), 250_000, 120_000, irq_enable=1)
        sc.write(CTRL, 1, tick=64)
        sc.adc_on(1, 256 * 68)
        sc.write(LINE_CFG, line_cfg(16, 48, 0, 1), tick=256 * 9 + 120)

        # The split below comes while the other tile waits for readout, so its line is dropped
        sc.set_tready(256 * 30, TREADY_LOW)
        sc.set_tready(256 * 40 + 64, TREADY_HIGH)
        if split_line is not None:
            sc.write(LINE_CFG, line_cfg(6, 32, 1, 0), tick=256 * (split_line + 3) + 140)
        sc.write(CLOSE_LO, 100, tick=256 * 56 + 30)
        sc.write(CLOSE_HI, 1, tick=256 * 58 + 100)
        sc.write(CTRL, 0, tick=256 * 67 + 128)
        sc.read(CLOSE_LO, 100, tick=256 * 69)

        # Line geometry: every line opens an event and the next one ends it, and the
        # carrier range changes every few lines
        sc.write(IRQ_ENABLE, 0, tick=256 * 69 + 100)
        sc.thresholds(0, (1 << 36) - 1, tick=256 * 70 + 120)
        sc.write(LINE_CFG, line_cfg(*GEOMETRY[0]), tick=256 * 71 + 100)
        sc.write(CTRL, 1, tick=256 * 71 + 180)
        start = 256 * (geometry_start + 1)
        sc.adc_on(start + 1, length - 256 * 5)
        for number, config in enumerate(GEOMETRY[1:]):
            sc.write(LINE_CFG, line_cfg(*config), tick=start + 256 * geometry_frames * (number + 1) + 140)
        sc.write(CTRL, 0, tick=length - 256 * 6 + 128)
        return sc

    first = simulate(build(None))
    opened = [e for e in first.energies if e["event"] and e["end"][0] > 256 * 34]
    split_line = opened[0]["line"] + 1
    sc = build(split_line)
    result = simulate(sc)
    headers = [t["words"][0][0] for t in result.tiles]
    print("config: lines that take a new configuration only through the lag:", result.lag_lines)
    print("config: tile headers", [hex(h) for h in headers])
    rises = irq_service(sc, result, before=256 * 69)
    sc.op(OP_RISES, length - 700, data=rises)
    sc.read(EVENT_COUNT, lambda r: count(sc, r, "open", length - 600), tick=length - 600)
    sc.read(TILE_COUNT, lambda r: count(sc, r, "tile", length - 520), tick=length - 520)
    sc.read(DROP_COUNT, lambda r: count(sc, r, "drop", length - 440), tick=length - 440)
    sc.read(STATUS, 0, tick=length - 360)
    run_end_checks(sc, result)
    sc.end(length - 100)
    return sc, result


RUNS = [workload, idle, binning, core_reset_run, ctl_reset_run, table_run, registers_run, stalls_run,
        stop_run, phase_run, config_run, run_end_run]




def main():
    CASES.mkdir(parents=True, exist_ok=True)
    selected = [name for name in sys.argv[1:] if not name.startswith("-")]
    for build in RUNS:
        if selected and build.__name__ not in selected:
            continue
        sc, result = build()
        if "-v" in sys.argv:
            show(result)
        write_case(sc, result)


if __name__ == "__main__":
    main()
