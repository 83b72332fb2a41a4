import pathlib
import sys
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tables

# INTEGER HELPERS


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_of(word, stream):
    return signed(word >> (12 * stream), 12)


# CHANNELIZER


def coefficients(width):
    return [[tables.coefficient(tap, branch, width) for branch in range(64)] for tap in range(3)]


def channelize(newest, previous, oldest, width, coeff):
    """One frame of one stream: y << (16 - width) for branches 0 to 63."""
    out = []
    for branch in range(64):
        total = (coeff[0][branch] * newest[branch] + coeff[1][branch] * previous[branch]
                 + coeff[2][branch] * oldest[branch] + 2048)
        y = total >> 12
        out.append(y << (16 - width))
    return out


# FFT

TWIDDLES = [tables.twiddle(m) for m in range(64)]


def rotate(value, m):
    if m == 0:
        return value
    a, b = value
    cosine, sine = TWIDDLES[m]
    k1 = cosine * (a + b)
    k2 = a * (sine - cosine)
    k3 = b * (cosine + sine)
    return (sat16((k1 - k3 + 8192) >> 14), sat16((k1 + k2 + 8192) >> 14))


def minus_j(value):
    a, b = value
    return (b, sat16(-a))


def butterfly(data, span, block):
    for base in range(0, 64, block):
        for offset in range(span):
            p = base + offset
            a = data[p]
            b = data[p + span]
            data[p] = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
            data[p + span] = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)


def fft64(values):
    """Radix-2^2 SDF order of operations. Returns position p = 0 to 63, bin bitrev6(p)."""
    data = [(v, 0) for v in values]
    butterfly(data, 32, 64)
    for p in range(48, 64):
        data[p] = minus_j(data[p])
    butterfly(data, 16, 32)
    for p in range(64):
        k1, k2, n3 = p >> 5, (p >> 4) & 1, p & 15
        data[p] = rotate(data[p], n3 * (k1 + 2 * k2))
    butterfly(data, 8, 16)
    for p in range(64):
        if p % 16 >= 12:
            data[p] = minus_j(data[p])
    butterfly(data, 4, 8)
    for p in range(64):
        low = p % 16
        k1, k2, n3 = low >> 3, (low >> 2) & 1, low & 3
        data[p] = rotate(data[p], 4 * n3 * (k1 + 2 * k2))
    butterfly(data, 2, 4)
    for p in range(64):
        if p % 4 == 3:
            data[p] = minus_j(data[p])
    butterfly(data, 1, 2)
    return data


# CARRIER STAGE


def entry_fields(entry):
    row = [signed(entry >> (12 * t), 12) for t in range(4)]
    phase = (entry >> 48) & 1023
    return row, phase


def make_entry(row, phase, spare=0):
    word = 0
    for t in range(4):
        word |= (row[t] & 0xFFF) << (12 * t)
    return word | ((phase & 1023) << 48) | ((spare & 63) << 58)


def project(re, im, phase):
    return sat16((re * tables.cos_table(phase) + im * tables.sin_table(phase) + 16384) >> 15)


def unmix(rows, q):
    return [sat16((sum(rows[j][t] * q[t] for t in range(4)) + 512) >> 10) for j in range(4)]


@dataclass(frozen=True)
class LineConfig:
    first: int = 2
    count: int = 48
    binning: int = 0
    select: int = 0

    @staticmethod
    def from_word(word):
        return LineConfig(word & 63, (word >> 8) & 63, (word >> 16) & 3, (word >> 20) & 3)

    def word(self):
        return self.first | (self.count << 8) | (self.binning << 16) | (self.select << 20)

    @staticmethod
    def valid_word(word):
        first = word & 63
        count = (word >> 8) & 63
        return first >= 2 and 1 <= count <= 48 and first + count <= 64


def carrier_slots():
    """Slot i (1 to 31) handles lower bin bitrev5(i), carriers 2k and 2k + 1."""
    return [(slot, bitrev(slot, 5)) for slot in range(1, 32)]


def line_pixels(spectra, config, entry_at):
    """spectra[s][p] is the FFT output of stream s. entry_at(index, slot) gives TBL[index]
    as the carrier stage reads it in that slot. Returns {pixel: [color0..color3]}."""
    pixels = {}
    for slot, k in carrier_slots():
        for q_flag in (0, 1):
            carrier = 2 * k + q_flag
            pixel = carrier - config.first
            if not 0 <= pixel < config.count:
                continue
            rows = []
            q = []
            for s in range(4):
                row, phase = entry_fields(entry_at(4 * carrier + s, slot))
                re, im = spectra[s][2 * slot]
                q.append(project(re, im, phase))
                rows.append(row)
            pixels[pixel] = unmix(rows, q)
    return pixels


def line_spectra(frames, width, coeff):
    """frames = (newest, previous, oldest), each a list of 64 sample words."""
    spectra = []
    for s in range(4):
        newest = [sample_of(w, s) for w in frames[0]]
        previous = [sample_of(w, s) for w in frames[1]]
        oldest = [sample_of(w, s) for w in frames[2]]
        spectra.append(fft64(channelize(newest, previous, oldest, width, coeff)))
    return spectra


def line_energy(pixels, select):
    return sum(colors[select] * colors[select] for colors in pixels.values())


def pack_pixel(colors):
    word = 0
    for j in range(4):
        word |= (colors[j] & 0xFFFF) << (16 * j)
    return word


def add_pixel(stored, colors):
    return [sat16(stored[j] + colors[j]) for j in range(4)]


# TILE ASSEMBLY


@dataclass
class Tile:
    index: int
    state: str = "free"
    rows: int = 0
    lines: int = 0
    config: LineConfig = None
    data: dict = field(default_factory=dict)
    event: int = 0
    continued: bool = False
    event_end: bool = False
    aborted: bool = False
    last_row_lines: int = 0

    def empty(self):
        self.state = "free"
        self.rows = 0
        self.lines = 0
        self.config = None
        self.data = {}
        self.continued = False
        self.event_end = False
        self.aborted = False
        self.last_row_lines = 0

    def words(self):
        config = self.config
        header = (self.rows | (self.last_row_lines << 6) | (config.count << 10) | (config.first << 16)
                  | (config.binning << 22) | (config.select << 24) | (int(self.continued) << 26)
                  | (int(self.event_end) << 27) | (int(self.aborted) << 28) | (self.index << 29))
        out = [header]
        for row in range(self.rows):
            for pixel in range(config.count):
                out.append(pack_pixel(self.data[(row, pixel)]))
        return out


class TileAssembly:
    """Event, row and tile logic at line granularity. The caller says, at each line start,
    whether the write tile is free, and calls release() when the readout frees a tile."""

    def __init__(self):
        self.tiles = [Tile(0), Tile(1)]
        self.reset()

    def reset(self):
        for tile in self.tiles:
            tile.empty()
        self.write = 0
        self.event_open = False
        self.event_number = 0
        self.next_event = 0
        self.event_lines = 0
        self.closed = []
        self.log = []

    def _close(self, tile, reason):
        if tile.lines > 0:
            self._commit(tile)
        if tile.rows == 0:
            tile.lines = 0
            return
        tile.state = "closed"
        self.closed.append(tile.index)
        self.log.append(("tile", tile.index, reason))
        self.write = 1 - tile.index

    def _commit(self, tile):
        tile.last_row_lines = tile.lines
        tile.rows += 1
        tile.lines = 0

    def line_start(self, is_line, config):
        """Returns True when the line is stored in the write tile."""
        tile = self.tiles[self.write]
        if not is_line:
            if self.event_open:
                self.event_open = False
                self.log.append(("abort", self.event_number))
                if tile.state == "free" and (tile.rows or tile.lines):
                    tile.aborted = True
                    self._close(tile, "aborted")
            return False
        if tile.state == "free" and (tile.rows or tile.lines) and tile.config != config:
            self._close(tile, "config")
            tile = self.tiles[self.write]
        return tile.state == "free"

    def line_end(self, config, pixels, stored, thresholds):
        open_threshold, close_threshold = thresholds
        energy = line_energy(pixels, config.select)
        tile = self.tiles[self.write]
        event_line = False
        ended = False
        if not self.event_open:
            if energy >= open_threshold:
                self.event_open = True
                self.event_number = self.next_event
                self.next_event = (self.next_event + 1) & 0xFFFFFFFF
                self.event_lines = 0
                self.log.append(("open", self.event_number))
                event_line = True
        else:
            event_line = True
            if energy < close_threshold:
                ended = True
        if stored:
            if tile.rows == 0 and tile.lines == 0:
                tile.config = config
            row = tile.rows
            for pixel, colors in pixels.items():
                if tile.lines == 0:
                    tile.data[(row, pixel)] = list(colors)
                else:
                    tile.data[(row, pixel)] = add_pixel(tile.data[(row, pixel)], colors)
        if event_line:
            if stored:
                if tile.rows == 0 and tile.lines == 0:
                    tile.continued = self.event_lines > 0
                    tile.event = self.event_number
                tile.lines += 1
                if tile.lines == (1 << config.binning):
                    self._commit(tile)
            else:
                self.log.append(("drop", self.event_number))
            self.event_lines += 1
            if ended:
                self.event_open = False
                self.log.append(("close", self.event_number))
                if stored:
                    tile.event_end = True
                    self._close(tile, "event_end")
            elif stored and tile.rows == 32:
                self._close(tile, "full")
        return energy, event_line

    def release(self, index):
        self.tiles[index].empty()


# SAMPLE INPUT


@dataclass
class Frame:
    run: int
    index: int
    start: int
    end: int
    samples: list
    kind: str


def acquisition(slots, acq_en, stop_gap=8):
    """slots: time-ordered (time, valid, word, cycle_count, in_reset) at the ADC rate, and
    acq_en(time) the enable as the core sees it. Returns every frame that enters the
    channelizer, in order, with kind 'line', 'history', 'flush' (after a disable) or 'stop'
    (the discarded partial frame and the flush after a stop), and each run's
    [start, end, how it ended]. A run ends at the end of its flush ('disable' or 'stop'),
    or at the first slot in core reset ('reset')."""
    frames = []
    runs = []
    state = "idle"
    flush_end = None
    run = -1
    current = []
    frame_index = 0
    frame_start = None
    last_sample = None
    for time, valid, word, cycle_count, in_reset in slots:
        # A sample in the last cycle of the flush still finds RUNNING set and is dropped
        if state == "flush" and time > flush_end:
            state = "idle"
        if in_reset:
            if state in ("run", "flush"):
                runs[-1][1] = time
                runs[-1][2] = "reset"
            state = "idle"
            current = []
            last_sample = None
            continue
        if state == "run" and not valid and time - last_sample >= stop_gap:
            fill_start = last_sample + stop_gap
            fill_end = fill_start
            if current:
                fill_end = fill_start + 4 * (64 - len(current))
                frames.append(Frame(run, frame_index, frame_start, fill_end,
                                    current + [0] * (64 - len(current)), "stop"))
                frame_index += 1
            # A stop on a frame boundary leaves no partial frame, so only the two flush frames follow
            for extra in range(2):
                start = fill_end + 256 * extra
                frames.append(Frame(run, frame_index + extra, start, start + 256, [0] * 64, "stop"))
            flush_end = fill_end + 512
            runs[-1][1] = flush_end
            runs[-1][2] = "stop"
            state = "flush"
            current = []
        if not valid:
            continue
        if state == "idle":
            if 0 <= cycle_count <= 3 and acq_en(time):
                state = "run"
                run += 1
                runs.append([time, None, None])
                frame_index = 0
                current = []
            else:
                continue
        if state != "run":
            continue
        if not current:
            frame_start = time
        current.append(word)
        last_sample = time
        if len(current) == 64:
            kind = "line" if frame_index >= 2 else "history"
            frames.append(Frame(run, frame_index, frame_start, time + 4, current, kind))
            current = []
            frame_index += 1
            if not acq_en(time):
                end = time + 4
                for extra in range(2):
                    start = end + 256 * extra
                    frames.append(Frame(run, frame_index + extra, start, start + 256, [0] * 64, "flush"))
                flush_end = end + 512
                runs[-1][1] = flush_end
                runs[-1][2] = "disable"
                state = "flush"
    return frames, runs
