# =============================================================================
# sie_ref.py
# Reference model of the Meaux-SIE estimator
# =============================================================================

import re
from dataclasses import dataclass, field
import pathlib

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANES = 8
ANTENNAS = 4
TAPS = 8
CHIPS = 32
LANE_STREAMS = ANTENNAS * TAPS
WINDOW_SAMPLES = 256
PN_PERIOD = 2**15 - 1
FRAME_BEATS = 2048

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "sie_pkg.sv"


def package_streams(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    found = re.search(r"localparam\s+int\s+STREAMS\s*=\s*(\d+)", text)
    if not found:
        raise ValueError(f"STREAMS not found in {path}")
    return int(found.group(1))


def group_count(streams):
    return (LANE_STREAMS + streams - 1) // streams


def group_streams(group, streams):
    first = group * streams
    return list(range(first, min(first + streams, LANE_STREAMS)))


# -----------------------------------------------------------------------------
# Pilot code
# -----------------------------------------------------------------------------

def pn_step(state):
    chip = (state >> 14) & 1
    feedback = ((state >> 14) ^ (state >> 13)) & 1
    return chip, ((state << 1) & 0x7FFF) | feedback


def pn_state(seed, steps):
    state = seed
    for _ in range(steps % PN_PERIOD):
        _, state = pn_step(state)
    return state


def pn_chips(seed, count):
    """Chips of slot samples 0 to count - 1 as +1 and -1."""
    period = np.empty(PN_PERIOD, dtype=np.int64)
    state = seed
    for n in range(PN_PERIOD):
        chip, state = pn_step(state)
        period[n] = 1 - 2 * chip
    reps = (count + PN_PERIOD - 1) // PN_PERIOD
    return np.tile(period, max(reps, 1))[:count]


def walsh_matrix():
    index = np.arange(CHIPS)
    bits = np.bitwise_and.outer(index, index)
    parity = np.zeros_like(bits)
    for bit in range(5):
        parity ^= (bits >> bit) & 1
    return 1 - 2 * parity


WALSH = walsh_matrix()


# -----------------------------------------------------------------------------
# Lane datapath
# -----------------------------------------------------------------------------

def clamp_input(values):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values == -32768, -32767, values)


def fold(samples, chips, window, tap):
    """Bins of one stream for one window.

    samples holds one antenna's slot samples (already clamped), chips the
    slot's PN chips, both indexed by slot sample.
    """
    index = np.arange(WINDOW_SAMPLES)
    sample = WINDOW_SAMPLES * window + index
    products = samples[sample] * chips[sample - tap]
    bins = np.zeros(CHIPS, dtype=np.int64)
    np.add.at(bins, (index - tap) % CHIPS, products)
    return bins


def transform(bins):
    return WALSH @ bins


def fits(values, width):
    limit = 1 << (width - 1)
    return bool(np.all((values >= -limit) & (values < limit)))


# -----------------------------------------------------------------------------
# Solver
# -----------------------------------------------------------------------------

def scale(acc, gain, shift):
    product = np.asarray(acc, dtype=np.int64) * gain
    if shift > 0:
        product = (product + (1 << (shift - 1))) >> shift
    return np.clip(product, -32768, 32767)


def smooth(coef, x, mu, loaded):
    if mu == 0 or not loaded:
        return np.array(x, dtype=np.int64)
    return coef + ((x - coef + (1 << (mu - 1))) >> mu)


# -----------------------------------------------------------------------------
# Register fields
# -----------------------------------------------------------------------------

@dataclass
class Config:
    seed: int = 0x7FFF
    period: int = 1
    scale: int = 0x00080100
    ctrl: int = 0x0000FF00

    @property
    def pn_seed(self):
        value = self.seed & 0x7FFF
        return value if value else 1

    @property
    def sweeps(self):
        log2 = self.period & 7
        return 1 << (log2 if log2 else 1)

    @property
    def gain(self):
        return self.scale & 0xFFFF

    @property
    def shift(self):
        return (self.scale >> 16) & 0x1F

    @property
    def mu(self):
        return (self.scale >> 24) & 0x7

    @property
    def enabled(self):
        return (self.ctrl >> 8) & 0xFF if self.ctrl & 1 else 0


# -----------------------------------------------------------------------------
# Test data
# -----------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF


def mix32(value):
    value = np.asarray(value, dtype=np.uint64) & MASK32
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x7FEB352D)) & MASK32
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & MASK32
    value ^= value >> np.uint64(16)
    return value


@dataclass
class Coupling:
    lane: int
    antenna: int
    tx: int
    tap: int
    gain_i: int
    gain_q: int
    windows: int = 3          # bit 0 even windows, bit 1 odd windows
    kind: int = 0             # 0 pilot, 1 full-scale chip pattern


@dataclass
class Override:
    lane: int
    antenna: int
    sample: int
    value_i: int
    value_q: int


@dataclass
class Stimulus:
    """Receive samples as a function of lane, antenna and slot sample."""
    noise: int = 0
    noise_seed: int = 0
    noise_mask: int = MASK32   # bit 4 x lane + antenna
    couplings: list = field(default_factory=list)
    overrides: list = field(default_factory=list)

    def noise_of(self, lane, antenna, part, sample):
        if self.noise == 0 or not (self.noise_mask >> (4 * lane + antenna)) & 1:
            return np.zeros(len(sample), dtype=np.int64)
        key = (self.noise_seed ^ (lane << 28) ^ (antenna << 26) ^ (part << 25)
               ^ np.asarray(sample, dtype=np.uint64))
        spread = np.uint64(2 * self.noise + 1)
        return (mix32(key) % spread).astype(np.int64) - self.noise

    def antenna(self, lane, antenna, chips, count):
        """Samples 0 to count - 1 of one antenna, I and Q, before the clamp."""
        sample = np.arange(count)
        value_i = self.noise_of(lane, antenna, 1, sample)
        value_q = self.noise_of(lane, antenna, 0, sample)
        for path in self.couplings:
            if path.lane != lane or path.antenna != antenna:
                continue
            delayed = sample - path.tap
            valid = delayed >= 0
            window_bit = 1 << ((sample >> 8) & 1)
            active = valid & ((path.windows & window_bit) != 0)
            chip = np.where(valid, chips[np.maximum(delayed, 0)], 0)
            if path.kind == 0:
                cover = WALSH[path.tx][delayed % CHIPS]
                value_i += np.where(active, path.gain_i * chip * cover, 0)
                value_q += np.where(active, path.gain_q * chip * cover, 0)
            else:
                extreme = np.where(chip < 0, -32768, 32767)
                value_i += np.where(active, extreme, 0)
                value_q += np.where(active, extreme, 0)
        value_i = np.clip(value_i, -32768, 32767)
        value_q = np.clip(value_q, -32768, 32767)
        for item in self.overrides:
            if item.lane == lane and item.antenna == antenna and item.sample < count:
                value_i[item.sample] = item.value_i
                value_q[item.sample] = item.value_q
        return value_i, value_q


# -----------------------------------------------------------------------------
# Window schedule
# -----------------------------------------------------------------------------

@dataclass
class Item:
    group: int
    sweep: int


class Schedule:
    """Groups given to the windows of successive slots.

    A slot issues its windows in order from window 1. At the restart that ends
    it, the windows that every lane had ended are kept, and the groups of the
    later issued windows go back to the head of the queue in their order.
    """

    def __init__(self, streams):
        self.groups = group_count(streams)
        self.fresh = 0
        self.queue = []
        self.kept = []
        self.slots = 0
        self.discards = 0

    def issue(self):
        if self.queue:
            return self.queue.pop(0)
        item = Item(self.fresh % self.groups, self.fresh // self.groups)
        self.fresh += 1
        return item

    def slot(self, kept, issued):
        """A slot that kept windows 1 to kept and had issued windows 1 to issued."""
        assert 0 <= kept <= issued
        items = [self.issue() for _ in range(issued)]
        self.kept.extend(items[:kept])
        self.queue = items[kept:] + self.queue
        self.discards += 1 if issued > kept else 0
        self.slots += 1
        return items[:kept]


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

@dataclass
class Frame:
    coef: np.ndarray           # [lane, stream, tx, I/Q]
    known: np.ndarray          # [lane] store content known
    stale: int


class Estimator:
    """Accumulators, solver and coefficient store of the whole block.

    Windows are given in the order they are kept. Each kept window folds the
    next group of the schedule, which runs on across slot restarts.
    """

    def __init__(self, streams):
        self.streams = streams
        self.groups = group_count(streams)
        self.reset()

    def reset(self):
        self.acc = np.zeros((LANES, LANE_STREAMS, CHIPS, 2), dtype=np.int64)
        self.coef = np.zeros((LANES, LANE_STREAMS, CHIPS, 2), dtype=np.int64)
        self.known = np.zeros(LANES, dtype=bool)
        self.loaded = np.zeros(LANES, dtype=bool)
        self.kept = 0
        self.sweep = 0
        self.group = 0
        self.sweeps = None
        self.scale_word = None
        self.banks = 0
        self.frames = []
        self.updates = np.zeros((LANES, LANE_STREAMS, CHIPS), dtype=np.int64)

    def window_updates(self, lane, group, rx, chips, window):
        """C of every stream of the group, [stream index][tx][I/Q]."""
        result = []
        for stream in group_streams(group, self.streams):
            antenna, tap = stream >> 3, stream & 7
            parts = []
            for values in rx[antenna]:
                bins = fold(values, chips, window, tap)
                assert fits(bins, 19), "bin overflow"
                out = transform(bins)
                assert fits(out, 24), "transform overflow"
                parts.append(out)
            result.append((stream, np.stack(parts, axis=1)))
        return result

    def keep(self, config, lanes, rx, chips, window):
        """One kept window of slot window index `window`.

        rx[lane][antenna] = (I, Q) slot samples after the clamp, lanes the
        mask of lanes that took part.
        """
        if self.group == 0 and self.sweep == 0:
            self.sweeps = config.sweeps
            self.banks = lanes
        self.banks &= lanes
        first = self.sweep == 0
        last = self.sweep == self.sweeps - 1
        if last and self.group == 0:
            self.scale_word = config.scale
        for lane in range(LANES):
            if not (lanes >> lane) & 1:
                continue
            for stream, out in self.window_updates(lane, self.group, rx[lane], chips, window):
                if first:
                    self.acc[lane, stream] = out
                    self.updates[lane, stream] = 1
                else:
                    self.acc[lane, stream] += out
                    self.updates[lane, stream] += 1
                assert fits(self.acc[lane, stream], 32), "accumulator overflow"
        if last:
            self.solve(self.group)
        self.kept += 1
        self.group += 1
        if self.group == self.groups:
            self.group = 0
            self.sweep += 1
            if self.sweep == self.sweeps:
                self.sweep = 0
                self.finish_period()

    def solve(self, group):
        settings = Config(scale=self.scale_word)
        for lane in range(LANES):
            if not (self.banks >> lane) & 1:
                continue
            for stream in group_streams(group, self.streams):
                assert np.all(self.updates[lane, stream] == self.sweeps)
                x = scale(self.acc[lane, stream], settings.gain, settings.shift)
                self.coef[lane, stream] = smooth(self.coef[lane, stream], x,
                                                 settings.mu, self.loaded[lane])

    def finish_period(self):
        for lane in range(LANES):
            if (self.banks >> lane) & 1:
                self.loaded[lane] = True
                self.known[lane] = True
            else:
                self.loaded[lane] = False
        stale = ~self.banks & 0xFF
        self.frames.append(Frame(self.coef.copy(), self.known.copy(), stale))


# -----------------------------------------------------------------------------
# Coefficient stream
# -----------------------------------------------------------------------------

def beat_fields(beat):
    stream = beat >> 6
    lane = (beat >> 3) & 7
    octet = (beat >> 1) & 3
    half = beat & 1
    return stream, lane, octet, half


def frame_beats(coef):
    """The 2,048 beats of a frame as 128-bit integers."""
    beats = []
    for beat in range(FRAME_BEATS):
        stream, lane, octet, half = beat_fields(beat)
        word = 0
        for j in range(4):
            tx = 8 * octet + 4 * half + j
            value_i = int(coef[lane, stream, tx, 0]) & 0xFFFF
            value_q = int(coef[lane, stream, tx, 1]) & 0xFFFF
            word |= ((value_i << 16) | value_q) << (32 * j)
        beats.append(word)
    return beats


# -----------------------------------------------------------------------------
# Scenario
# -----------------------------------------------------------------------------

def slot_samples(config, stimulus, count):
    """Clamped slot samples 0 to count - 1 of every lane and antenna, and the chips."""
    chips = pn_chips(config.pn_seed, count)
    rx = []
    for lane in range(LANES):
        antennas = []
        for antenna in range(ANTENNAS):
            value_i, value_q = stimulus.antenna(lane, antenna, chips, count)
            antennas.append((clamp_input(value_i), clamp_input(value_q)))
        rx.append(antennas)
    return rx, chips


def run_slot(estimator, config, stimulus, windows, lanes=0xFF):
    """Keep the given slot windows, each slot starting from SEED.

    Every slot of the scenario carries the same samples, so a window index
    names its samples in whichever slot it was folded.
    """
    rx, chips = slot_samples(config, stimulus, WINDOW_SAMPLES * (max(windows) + 1))
    for window in windows:
        estimator.keep(config, lanes & config.enabled, rx, chips, window)
    return rx, chips


# -----------------------------------------------------------------------------
# Chip 0 of a slot
# -----------------------------------------------------------------------------

# Samples either side of the expected count that a restart may land on
TOLERANCE = 1


class ChipZero:
    """Chip 0 of one lane's slots, placed by the lane's own sample count.

    A lane that joins takes the first sample popped after the restart (the
    landing) as chip 0. Later restarts landing within TOLERANCE of the
    expected count keep chip 0 there; any other landing realigns the lane.
    """

    def __init__(self):
        self.chip0 = None
        self.realigns = 0

    def leave(self):
        self.chip0 = None

    def expected(self, landing, length):
        slots = max(1, round((landing - self.chip0) / length))
        return self.chip0 + slots * length

    def restart(self, landing, length):
        """Chip 0 of the new slot and whether the lane realigned."""
        if self.chip0 is None:
            self.chip0 = landing
            return landing, False
        expected = self.expected(landing, length)
        if abs(landing - expected) <= TOLERANCE:
            self.chip0 = expected
            return expected, False
        self.chip0 = landing
        self.realigns += 1
        return landing, True


@dataclass
class Slot:
    """One slot of a multi-slot scenario.

    windows is the number of windows kept (1 to windows) and length the slot
    length L in force when the lanes reach the next expected count. offset
    gives, by lane, where the restart that opens the slot lands against the
    expected count, and leave the window during which a lane leaves (gap,
    lag or receive reset).
    """
    windows: int
    length: int
    offset: dict = field(default_factory=dict)
    leave: dict = field(default_factory=dict)


def plan_slots(slots, groups, sweeps):
    """Kept windows with the lanes whose banks take them, and the realigns.

    A lane that realigns or leaves is left out of the period in progress, and
    one that is out when a period starts is left out of that period too.
    """
    chip_zero = [ChipZero() for _ in range(LANES)]
    taking = [False] * LANES
    bank = [False] * LANES
    plan = []
    kept = 0
    length = None
    for slot in slots:
        for lane in range(LANES):
            if not taking[lane]:
                taking[lane] = True
                chip_zero[lane].restart(0, slot.length)
                continue
            landing = chip_zero[lane].chip0 + length + slot.offset.get(lane, 0)
            _, realigned = chip_zero[lane].restart(landing, length)
            if realigned:
                if kept % (groups * sweeps) == 0:
                    raise ValueError("a realignment at a period start is ambiguous")
                bank[lane] = False
        for window in range(1, slot.windows + 1):
            if kept % (groups * sweeps) == 0:
                bank = list(taking)
            for lane, when in slot.leave.items():
                if when == window:
                    taking[lane] = False
                    bank[lane] = False
                    chip_zero[lane].leave()
            lanes = sum(1 << lane for lane in range(LANES) if taking[lane] and bank[lane])
            plan.append((window, lanes))
            kept += 1
        length = slot.length
    realigns = sum(item.realigns for item in chip_zero)
    return plan, realigns


def run_plan(estimator, config, stimulus, plan):
    """Keep the windows of a plan; every slot carries the same samples."""
    count = WINDOW_SAMPLES * (max(window for window, _ in plan) + 1)
    rx, chips = slot_samples(config, stimulus, count)
    for window, lanes in plan:
        estimator.keep(config, lanes & config.enabled, rx, chips, window)
    return rx, chips
