import re
from dataclasses import dataclass, field, replace
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "psc_pkg.sv"

# SCAN GEOMETRY
ROWS = 2048
RANGES = 1024
SEGMENTS = 4
SEGMENT_RANGES = 256
WORDS_PER_ROW = 256
MEMORY_ROWS = 4096
WINDOW_SLOTS = 28
WINDOW_HALF = 12
GUARD_RANGES = 8
ROW_COUNT_LIMIT = 4095
COMMIT_ROW = 2032

# FIXED-POINT CONSTANTS
ATAN = [
    262144, 154753, 81767, 41506, 20834, 10427, 5215, 2608, 1304, 652,
    326, 163, 81, 41, 20, 10, 5, 3,
]
GAIN_TRANSLATION = 39797
GAIN_ROTATION = 24167
ROTATION_STEPS = 16
HALF_TURN = 1 << 20

# CELL CLASSES
CORRELATED = 0
INSIDE_MINIMUM_RANGE = 1
WINDOW_MISS = 2


def read_cordic_iterations(path=PACKAGE_PATH):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+CORDIC_ITERATIONS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"CORDIC_ITERATIONS not found in {path}")
    return int(match.group(1))


CORDIC_ITERATIONS = read_cordic_iterations()


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def popcount(value):
    return bin(value).count("1")


# ROW DESCRIPTOR

def heading_rows(h):
    return (h + 128) >> 8


def sine_cosine(a):
    quadrant = (a >> 9) & 3
    x, y, z = GAIN_ROTATION, 0, (a & 511) * 1024
    for i in range(ROTATION_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    c = (x + 8) >> 4
    s = (y + 8) >> 4
    cos, sin = [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]
    return wrap(cos, 13), wrap(sin, 13)


def scale_translation(t):
    return wrap((t * GAIN_TRANSLATION + 2048) >> 12, 20)


def window_centre(a, h):
    return (a + heading_rows(h)) % ROWS


@dataclass(frozen=True)
class Descriptor:
    cos: int
    sin: int
    tx_s: int
    ty_s: int
    h: int
    c_row: int


def row_descriptor(a, tx, ty, h):
    cos, sin = sine_cosine(a)
    return Descriptor(cos, sin, scale_translation(tx), scale_translation(ty), h, window_centre(a, h))


# CELL MAPPING

def generate_xy(r, cos, sin, tx_s, ty_s):
    return wrap(r * cos + tx_s, 24), wrap(r * sin + ty_s, 24)


def prerotate(x, y, h):
    z = wrap(h * 4, 21)
    if x < 0:
        x, y, z = wrap(-x, 24), wrap(-y, 24), wrap(z + HALF_TURN, 21)
    return x, y, z


def vectoring(x, y, z, iterations):
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x, y, z = wrap(x, 24), wrap(y, 24), wrap(z, 21)
    return x, y, z


def map_cell(r, cos, sin, tx_s, ty_s, h, iterations=None):
    if iterations is None:
        iterations = CORDIC_ITERATIONS
    x, y = generate_xy(r, cos, sin, tx_s, ty_s)
    x, y, z = prerotate(x, y, h)
    x, y, z = vectoring(x, y, z, iterations)
    rho = (x + 2048) >> 12
    m = ((z + 512) >> 10) % ROWS
    return rho, m


def row_offset(m, c_row):
    return wrap(m - c_row, 11)


def classify_cell(p, r, rho, d, min_range):
    # A cell below the minimum range is never a window miss, whatever its mapping.
    if r < min_range:
        return INSIDE_MINIMUM_RANGE
    in_window = -(WINDOW_HALF - 1) <= d <= WINDOW_HALF - 1
    in_segment = p * SEGMENT_RANGES - GUARD_RANGES <= rho <= p * SEGMENT_RANGES + SEGMENT_RANGES + GUARD_RANGES - 1
    if rho <= RANGES - 1 and in_window and in_segment:
        return CORRELATED
    return WINDOW_MISS


def map_partition_cell(p, k, cos, sin, tx_s, ty_s, h, c_row, min_range, iterations=None):
    r = p * SEGMENT_RANGES + k
    rho, m = map_cell(r, cos, sin, tx_s, ty_s, h, iterations)
    d = row_offset(m, c_row)
    return rho, m, d, classify_cell(p, r, rho, d, min_range)


def window_address(p, rho, d, centre_slot):
    word = (rho - p * SEGMENT_RANGES + GUARD_RANGES) >> 2
    lane = rho % 4
    slots = [(centre_slot + d + e) % WINDOW_SLOTS for e in (-1, 0, 1)]
    return word, lane, slots


# CELL UPDATE

def select_history(histories, n):
    minus, centre, plus = histories
    mask = (1 << (n - 1)) - 1
    best = centre
    for candidate in (minus, plus):
        if popcount(candidate & mask) > popcount(best & mask):
            best = candidate
    return best


def average(prior, amplitude):
    return (3 * prior + amplitude + 2) >> 2


def update_correlated(amplitude, threshold, m, n, states):
    hit = int(amplitude >= threshold)
    histories = [state >> 8 for state in states]
    averages = [state & 0xFF for state in states]
    history = ((select_history(histories, n) << 1) | hit) & 0xFF
    new_average = average(max(averages), amplitude)
    detect = int(popcount(history & ((1 << n) - 1)) >= m)
    return (history << 8) | new_average, detect


def update_uncorrelated(amplitude, threshold):
    hit = int(amplitude >= threshold)
    return (hit << 8) | amplitude, hit


# PACKING

def interleaved_word(k):
    return 64 * (k % 4) + k // 4


def word_states(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(4)]


def pack_word(states):
    return sum(state << (16 * lane) for lane, state in enumerate(states))


def beat_amplitudes(beats):
    return [(beats[r >> 2] >> (8 * (r & 3))) & 0xFF for r in range(RANGES)]


def detector_beats(amplitudes):
    beats = []
    for k in range(len(amplitudes) // 4):
        beats.append(sum(amplitudes[4 * k + lane] << (8 * lane) for lane in range(4)))
    return beats


def converter_beats(states, detects):
    beats = []
    for r in range(SEGMENT_RANGES):
        beat = 0
        for p in range(SEGMENTS):
            cell = p * SEGMENT_RANGES + r
            beat |= ((detects[cell] << 8) | (states[cell] & 0xFF)) << (9 * p)
        beats.append(beat)
    return beats


def row_words(states):
    return [pack_word(states[4 * w:4 * w + 4]) for w in range(WORDS_PER_ROW)]


def writeback_order(words):
    return [words[interleaved_word(k)] for k in range(WORDS_PER_ROW)]


# DETECTOR PORT

FLUSH = "flush"


def frame_detector(stream):
    rows = []
    row, beats = None, []
    for item in stream:
        if item == FLUSH:
            row, beats = None, []
            continue

        first, azimuth, data = item
        if first:
            if row is not None and len(beats) < SEGMENT_RANGES:
                rows.append((row, beats + [0] * (SEGMENT_RANGES - len(beats))))
            row, beats = azimuth % ROWS, []
        if row is None or len(beats) == SEGMENT_RANGES:
            continue

        beats.append(data & 0xFFFFFFFF)
        if len(beats) == SEGMENT_RANGES:
            rows.append((row, beats))
    return rows


# SETTINGS AND REGISTERS

@dataclass(frozen=True)
class Settings:
    tx: int = 0
    ty: int = 0
    h: int = 0
    m: int = 2
    n: int = 3
    threshold: int = 128
    min_range: int = 16


REGISTER_CONTROL = 0x04
REGISTER_TRANSLATION_X = 0x08
REGISTER_TRANSLATION_Y = 0x0C
REGISTER_HEADING = 0x10
REGISTER_DETECTION = 0x14
REGISTER_MIN_RANGE = 0x18
REGISTER_RESTART_ROWS = 0x30


def merge_bytes(old, new, strobe):
    mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
    return (old & ~mask) | (new & mask)


def clamp_m(m):
    return min(m, 8)


def clamp_n(n):
    return min(max(n, 1), 8)


def detection_word(settings):
    return settings.m | (settings.n << 8) | (settings.threshold << 16)


# SCAN MODEL

@dataclass
class RowResult:
    azimuth: int
    memory_row: int
    restart: bool
    turn: bool
    n: int
    settings: Settings
    converter: list
    writeback: list
    missed: int
    states: list = field(repr=False)
    detects: list = field(repr=False)
    classes: list = field(repr=False)

    @property
    def wb_row(self):
        return self.memory_row


class ScanCorrelator:
    def __init__(self, memory=None, iterations=None):
        self.iterations = CORDIC_ITERATIONS if iterations is None else iterations
        self.memory = {row % MEMORY_ROWS: list(words) for row, words in (memory or {}).items()}
        self.reset_config()
        self.in_force = Settings()
        self.reset_core()

    # RESETS

    def reset_core(self):
        self.previous = None
        self.parity = 0
        self.n = 0

    def reset_config(self):
        self.staging = Settings()
        self.committed = Settings()
        self.commit = False
        self.restart_rows = 0

    def reset_detector(self):
        # A detector flush changes only which rows arrive. Numbering and restarts follow the rows themselves.
        pass

    # REGISTER WRITES

    def write_register(self, address, data, strobe=0xF):
        staging = self.staging
        if address == REGISTER_CONTROL:
            if strobe & 1 and data & 1:
                self.commit = True
        elif address == REGISTER_TRANSLATION_X:
            self.staging = replace(staging, tx=wrap(merge_bytes(staging.tx, data, strobe), 16))
        elif address == REGISTER_TRANSLATION_Y:
            self.staging = replace(staging, ty=wrap(merge_bytes(staging.ty, data, strobe), 16))
        elif address == REGISTER_HEADING:
            self.staging = replace(staging, h=wrap(merge_bytes(staging.h, data, strobe), 16))
        elif address == REGISTER_DETECTION:
            word = merge_bytes(detection_word(staging), data, strobe)
            self.staging = replace(
                staging,
                m=clamp_m(word & 0xF),
                n=clamp_n((word >> 8) & 0xF),
                threshold=(word >> 16) & 0xFF,
            )
        elif address == REGISTER_MIN_RANGE:
            self.staging = replace(staging, min_range=merge_bytes(staging.min_range, data, strobe) & 0x3FF)
        elif address == REGISTER_RESTART_ROWS:
            self.restart_rows = merge_bytes(self.restart_rows, data, strobe) & 0xFFF

    # ROW START

    def start_row(self, azimuth):
        turn = self.previous is not None and azimuth < self.previous
        restart = self.previous is None or azimuth != (self.previous + 1) % ROWS
        if turn:
            self.parity ^= 1
        if restart:
            self.n = self.restart_rows
        if restart or turn:
            self.in_force = self.committed

        # Load before the copy, so a restart on row 2032 still runs with the set committed before it.
        if azimuth == COMMIT_ROW and self.commit:
            self.committed = self.staging
            self.commit = False
        return turn, restart

    # PRIOR STATES

    def prior_state(self, memory_row, written, rho):
        if not written or not 0 <= rho < RANGES:
            return 0
        words = self.memory.get(memory_row)
        if words is None:
            return 0
        return word_states(words[rho >> 2])[rho & 3]

    def prior_states(self, memory_row, shift, d, rho):
        states = []
        for e in (-1, 0, 1):
            offset = shift + d + e
            written = self.n + offset >= ROWS
            states.append(self.prior_state((memory_row + offset - ROWS) % MEMORY_ROWS, written, rho))
        return states

    # ROW PROCESSING

    def process_row(self, azimuth, beats):
        azimuth %= ROWS
        turn, restart = self.start_row(azimuth)
        settings = self.in_force
        memory_row = (self.parity << 11) | azimuth
        descriptor = row_descriptor(azimuth, settings.tx, settings.ty, settings.h)
        shift = heading_rows(settings.h)
        amplitudes = beat_amplitudes(beats)

        states, detects, classes = [], [], []
        for r in range(RANGES):
            p, k = divmod(r, SEGMENT_RANGES)
            rho, m, d, cell_class = map_partition_cell(
                p, k, descriptor.cos, descriptor.sin, descriptor.tx_s, descriptor.ty_s,
                descriptor.h, descriptor.c_row, settings.min_range, self.iterations,
            )
            if cell_class == CORRELATED:
                priors = self.prior_states(memory_row, shift, d, rho)
                state, detect = update_correlated(amplitudes[r], settings.threshold, settings.m, settings.n, priors)
            else:
                state, detect = update_uncorrelated(amplitudes[r], settings.threshold)
            states.append(state)
            detects.append(detect)
            classes.append(cell_class)

        words = row_words(states)
        result = RowResult(
            azimuth=azimuth,
            memory_row=memory_row,
            restart=restart,
            turn=turn,
            n=self.n,
            settings=settings,
            converter=converter_beats(states, detects),
            writeback=writeback_order(words),
            missed=classes.count(WINDOW_MISS),
            states=states,
            detects=detects,
            classes=classes,
        )

        self.memory[memory_row] = words
        self.n = min(self.n + 1, ROW_COUNT_LIMIT)
        self.previous = azimuth
        return result

    # EVENTS

    def apply(self, event):
        kind = event[0]
        if kind == "row":
            return self.process_row(event[1], event[2])
        if kind == "write":
            self.write_register(*event[1:])
        elif kind == "reset":
            {"core": self.reset_core, "config": self.reset_config, "detector": self.reset_detector}[event[1]]()
        else:
            raise ValueError(f"unknown event {event!r}")
        return None

    def run(self, events):
        results = []
        for event in events:
            result = self.apply(event)
            if result is not None:
                results.append(result)
        return results


def run_scan(events, memory=None, iterations=None):
    model = ScanCorrelator(memory, iterations)
    return model.run(events), model
