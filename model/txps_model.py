#!/usr/bin/env python3
# =============================================================================
# txps_model.py: cycle-accurate reference model of txps
# =============================================================================

import argparse
import random
import sys

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

TAPS = 32
LEVELS = (1, 3, -1, -3)
SAMPLE_MIN = -512
SAMPLE_MAX = 511
MAX_DELAY = 64
MAX_SHIFT = 5
LINE_DEPTH = 64

TAPS0_BASE = 0x0000
TAPS1_BASE = 0x0800
VERSION_ADDR = 0x1000
DELAY_ADDR = 0x1004
SHIFT_ADDR = 0x1008
STATUS_ADDR = 0x100C
CLIP_ADDR = 0x1010
CLIPS_MAX = 0xFFFF

VECTOR_MAGIC = 0x54585053
VECTOR_FORMAT = 1
CMD_END = 0
CMD_WRITE = 1
CMD_READ = 2
CMD_WAIT_LOADED = 3
CMD_STREAM = 4
RECORD_WORDS = 13

# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_value(code):
    return LEVELS[(code >> 2) & 3], LEVELS[code & 3]


def symbols_of(data):
    return [(data >> (4 * i)) & 0xF for i in range(8)]


def tap_of_row(row, slot):
    word = (row >> (16 * slot)) & 0xFFFF
    return signed(word, 8), signed(word >> 8, 8)


def tap_word(real, imag):
    return ((imag & 0xFF) << 8) | (real & 0xFF)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def saturates(value, shift):
    return not SAMPLE_MIN <= round_shift(value, shift) <= SAMPLE_MAX


def shape(value, shift):
    return saturate(round_shift(value, shift))


def filter_sum(taps, window):
    """Complex sum of h[k] * x[n-k]; window[k] is x[n-k] or None if absent."""
    real = 0
    imag = 0
    for (tap_real, tap_imag), symbol in zip(taps, window):
        if symbol is None:
            continue
        sym_real, sym_imag = symbol
        real += tap_real * sym_real - tap_imag * sym_imag
        imag += tap_real * sym_imag + tap_imag * sym_real
    assert -(1 << 14) <= real < (1 << 14) and -(1 << 14) <= imag < (1 << 14)
    return real, imag


def pack_samples(samples):
    data = 0
    for index, (real, imag) in enumerate(samples):
        data |= (((imag & 0x3FF) << 10) | (real & 0x3FF)) << (20 * index)
    return data


def ahb_error(addr, size, write):
    """True for a transfer that the slave answers with ERROR whatever the state."""
    if size != 2 or addr & 3:
        return True
    if addr > CLIP_ADDR:
        return True
    return write and addr == STATUS_ADDR


def clamp_delay(data):
    return min(data & 0x7F, MAX_DELAY)


def clamp_shift(data):
    return min(data & 0x7, MAX_SHIFT)


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------


class Slot:
    __slots__ = ("valid", "frame", "data")

    def __init__(self, valid=False, frame=False, data=0):
        self.valid = bool(valid)
        self.frame = bool(frame) and bool(valid)
        self.data = data if valid else 0


EMPTY = Slot()


class Txps:
    """One copy of the macro, stepped once per clk cycle.

    cycle() returns the outputs during the cycle and then applies the rising
    edge at its end, which samples the given pins. access() performs a
    register or tap-store transfer on the clk side at the edge just applied.
    A write takes effect at that edge, and a read returns the state after it.
    A read of CLIP is the exception: it returns CLIP as it stood in the cycle
    that the edge ends and clears it at that edge, as a write of 1 does.
    Accesses between two calls of cycle() act at the same edge in turn.
    """

    def __init__(self, taps=TAPS, load_cycles=None):
        assert taps % 2 == 0 and 16 <= taps <= 32
        self.k = taps // 2
        self.rows = (self.k + 3) // 4
        self.load_cycles = load_cycles or self.rows
        self.stores = [[None] * 256 for _ in range(2)]
        self.sync_first = True
        self.sync_second = True
        self.sync_bus = (0, 0, 0)
        self._reset()

    def _reset(self):
        zero_taps = [[(0, 0)] * self.k for _ in range(2)]
        self.version = 0
        self.delay = 0
        self.delay_active = 0
        self.delay_pending = False
        self.shift = 0
        self.holding = 0
        self.load_pending = False
        self.loading = False
        self.loaded = False
        self.load_version = 0
        self.load_step = 0
        self.shadow = [list(phase) for phase in zero_taps]
        self.shadow_version = 0
        self.active = [list(phase) for phase in zero_taps]
        self.active_version = 0
        self.armed = False
        self.missed = False
        self.timestamp = 0
        self.clip_hit = False
        self.clip_taken = False
        self.clipped = False
        self.clips = 0
        self.clip_before = 0
        self.inreg = EMPTY
        self.line = [EMPTY] * LINE_DEPTH
        self.fi = EMPTY
        self.history = [None] * (self.k - 1)
        self.pipe = [None] * 4
        self.out = None

    # Status and outputs

    @property
    def in_reset(self):
        return not self.sync_second

    def status(self):
        return (self.active_version
                | self.timestamp << 8
                | int(self.loading) << 16
                | int(self.loaded) << 17
                | int(self.armed) << 18
                | int(self.missed) << 19)

    def clip(self):
        return self.clips << 16 | int(self.clipped)

    def outputs(self):
        valid = self.out is not None
        data = pack_samples(self.out) if valid else 0
        return valid, data, self.sync_bus

    # One cycle

    def cycle(self, sym_valid=0, sym_frame=0, sym_data=0,
              sync_frame=0, sync_swap=0, sync_time=0, rst_n=1):
        result = self.outputs()
        reset = not self.sync_second
        self.sync_second = self.sync_first
        self.sync_first = bool(rst_n)
        bus = self.sync_bus
        self.sync_bus = (int(bool(sync_frame)), int(bool(sync_swap)), sync_time & 0xFF)
        if reset:
            self._reset()
            return result
        self._edge(Slot(sym_valid, sym_frame, sym_data), bus)
        return result

    def _edge(self, pins, bus):
        # Swap at a frame start on the filter input
        taps = self.active
        armed = self.armed
        loaded = self.loaded
        swap = self.fi.valid and self.fi.frame and self.armed
        if swap:
            taps = self.shadow
            self.active = [list(phase) for phase in self.shadow]
            self.active_version = self.shadow_version
            armed = False
            loaded = False

        # Load start, one edge after the VERSION write
        start = self.load_pending
        if start:
            self.load_pending = False
            self.loading = True
            self.load_step = 0
            loaded = False
            armed = False
            if self.armed:
                self.missed = True

        # Swap request, taken only with a new version in the shadow
        if bus[0] and bus[1]:
            if self.loaded and not swap and not start:
                armed = True
                self.timestamp = bus[2]
                self.missed = False
            else:
                self.missed = True
        self.armed = armed
        self.loaded = loaded

        # Version load, one row of each store per step
        if self.loading and not start:
            self._load_step()

        # Clip status takes the samples on the pins in the cycle ending here
        self.clip_before = self.clip()
        self.clip_taken = self.clip_hit
        if self.clip_hit:
            self.clipped = True
            self.clips = min(self.clips + 1, CLIPS_MAX)

        # Filter and output pipeline
        sums = self._filter(self.fi, taps) if self.fi.valid else None
        last = self.pipe[-1]
        self.out = None if last is None else [
            (shape(real, self.shift), shape(imag, self.shift)) for real, imag in last]
        self.clip_hit = last is not None and any(
            saturates(real, self.shift) or saturates(imag, self.shift) for real, imag in last)
        self.pipe = [sums] + self.pipe[:-1]

        # Bulk delay
        fi = self.inreg if self.delay_active == 0 else self.line[self.delay_active - 1]
        self.line = [self.inreg] + self.line[:-1]
        if self.delay_pending:
            self.line = [EMPTY] * LINE_DEPTH
            self.delay_active = self.delay
            self.delay_pending = False
        self.fi = fi
        self.inreg = pins

    def _load_step(self):
        self.load_step += 1
        if self.load_step < self.load_cycles:
            return
        for phase in range(2):
            for row in range(self.rows):
                content = self.stores[phase][4 * self.load_version + row]
                if content is None:
                    raise ValueError("load of an unwritten tap-store row")
                for slot in range(4):
                    tap = 4 * row + slot
                    if tap < self.k:
                        self.shadow[phase][tap] = tap_of_row(content, slot)
        self.shadow_version = self.load_version
        self.loading = False
        self.loaded = True

    def _filter(self, slot, taps):
        sequence = self.history + [symbol_value(code) for code in symbols_of(slot.data)]
        sums = []
        for index in range(8):
            newest = self.k - 1 + index
            window = [sequence[newest - tap] for tap in range(self.k)]
            for phase in range(2):
                sums.append(filter_sum(taps[phase], window))
        self.history = sequence[-(self.k - 1):]
        return sums

    # Register and tap-store access

    def access(self, write, addr, data=0, size=2):
        """Returns (error, read data). A store access during a load is refused."""
        if ahb_error(addr, size, write) or self.in_reset:
            return True, 0
        if addr < VERSION_ADDR:
            store = addr >> 11 & 1
            row = addr >> 3 & 0xFF
            high = addr >> 2 & 1
            if self.loading:
                raise RuntimeError("tap-store access while a load runs")
            if write:
                if high:
                    self.stores[store][row] = (data & 0xFFFFFFFF) << 32 | self.holding
                else:
                    self.holding = data & 0xFFFFFFFF
                return False, 0
            content = self.stores[store][row] or 0
            return False, (content >> (32 * high)) & 0xFFFFFFFF
        if write:
            if addr == VERSION_ADDR:
                self.version = data & 0x3F
                self.load_version = self.version
                self.load_pending = True
            elif addr == DELAY_ADDR:
                self.delay = clamp_delay(data)
                self.delay_pending = True
            elif addr == SHIFT_ADDR:
                self.shift = clamp_shift(data)
            elif addr == CLIP_ADDR and data & 1:
                self._clear_clip()
            return False, 0
        if addr == CLIP_ADDR:
            value = self.clip_before
            self._clear_clip()
            return False, value
        value = {VERSION_ADDR: self.version, DELAY_ADDR: self.delay,
                 SHIFT_ADDR: self.shift, STATUS_ADDR: self.status()}[addr]
        return False, value

    def _clear_clip(self):
        # The clear keeps a clip that is taken at its own edge, and a second
        # access at the same edge finds nothing left to return
        self.clipped = self.clip_taken
        self.clips = int(self.clip_taken)
        self.clip_before = 0


# -----------------------------------------------------------------------------
# Vector file
# -----------------------------------------------------------------------------


class Program:
    """Commands for the vectors run, replayed against the model as they are added."""

    def __init__(self, model):
        self.model = model
        self.words = []
        self.notes = []

    def write(self, addr, data):
        error, _ = self.model.access(True, addr, data)
        assert not error
        self.words += [CMD_WRITE, addr, data & 0xFFFFFFFF]

    def read(self, addr):
        error, value = self.model.access(False, addr)
        assert not error
        self.words += [CMD_READ, addr, value]
        return value

    def write_row(self, store, row, content):
        base = TAPS1_BASE if store else TAPS0_BASE
        self.write(base + 8 * row, content & 0xFFFFFFFF)
        self.write(base + 8 * row + 4, content >> 32)

    def wait_loaded(self):
        for _ in range(100):
            if self.model.loaded and not self.model.load_pending:
                break
            self.model.cycle()
        assert self.model.loaded
        self.words.append(CMD_WAIT_LOADED)

    def stream(self, cycles):
        self.words += [CMD_STREAM, len(cycles)]
        for pins in cycles:
            valid, data, bus = self.model.cycle(**pins)
            stimulus = (int(bool(pins.get("sym_valid")))
                        | int(bool(pins.get("sym_frame"))) << 1
                        | int(bool(pins.get("sync_frame"))) << 2
                        | int(bool(pins.get("sync_swap"))) << 3
                        | (pins.get("sync_time", 0) & 0xFF) << 8)
            expected = int(valid) | bus[0] << 2 | bus[1] << 3 | bus[2] << 8
            self.words += [pins.get("sym_data", 0) & 0xFFFFFFFF, stimulus, expected]
            self.words += [(data >> (32 * word)) & 0xFFFFFFFF for word in range(10)]

    def end(self):
        self.words.append(CMD_END)


def random_row(rng, extreme=False):
    content = 0
    for slot in range(4):
        if extreme:
            real = rng.choice((-128, -127, 127, rng.randint(-128, 127)))
            imag = rng.choice((-128, 127, 0, rng.randint(-128, 127)))
        else:
            real = rng.randint(-128, 127)
            imag = rng.randint(-128, 127)
        content |= tap_word(real, imag) << (16 * slot)
    return content


def random_sync(rng):
    frame = rng.random() < 0.5
    swap = (not frame) and rng.random() < 0.5
    return {"sync_frame": int(frame), "sync_swap": int(swap),
            "sync_time": rng.randrange(256)}


def stream_cycles(rng, count, valid_rate, frame_every, arms, saturate_at=(), start_frame=None):
    """Random symbol cycles. arms maps a cycle index to a timestamp."""
    cycles = []
    since_frame = 0
    for index in range(count):
        pins = random_sync(rng)
        valid = rng.random() < valid_rate
        if start_frame is not None and index < start_frame:
            valid = False
        pins["sym_valid"] = int(valid)
        if valid:
            since_frame += 1
            frame = since_frame >= frame_every or index == start_frame
            if frame:
                since_frame = 0
            pins["sym_frame"] = int(frame)
            if any(first <= index < first + 6 for first in saturate_at):
                pins["sym_data"] = rng.choice((0xFFFFFFFF, 0x55555555, 0xDDDDDDDD))
            else:
                pins["sym_data"] = rng.getrandbits(32)
        else:
            pins["sym_frame"] = int(rng.random() < 0.3)
            pins["sym_data"] = rng.getrandbits(32)
        if index in arms:
            pins.update(sync_frame=1, sync_swap=1, sync_time=arms[index])
        cycles.append(pins)
    return cycles


def frame_starts(cycles):
    return [index for index, pins in enumerate(cycles)
            if pins.get("sym_valid") and pins.get("sym_frame")]


def arm_in_swap(cycles, armed_at, stamp, delay):
    """Puts a request in the cycle in which the arming at armed_at swaps.

    A request in cycle a arms on the edge that ends cycle a + 1, and a frame
    start on the pins in cycle f swaps on the edge that ends cycle f + 2 + delay.
    """
    frame = next(index for index in frame_starts(cycles) if index + delay >= armed_at)
    request = frame + 1 + delay
    cycles[request].update(sync_frame=1, sync_swap=1, sync_time=stamp)
    return request


def idle_cycles(count):
    return [{} for _ in range(count)]


def build_vectors(seed, taps):
    """The vectors run: a swap at x[0], one in mid-stream and one cancelled."""
    rng = random.Random(seed)
    model = Txps(taps)
    program = Program(model)
    first_version = 5
    second_version = 41

    # Tap stores, all four rows of each version
    for store in range(2):
        for row in range(4):
            program.write_row(store, 4 * first_version + row, random_row(rng))
            program.write_row(store, 4 * second_version + row, random_row(rng, extreme=True))
    program.read(TAPS1_BASE + 8 * (4 * second_version + 1) + 4)
    program.read(TAPS0_BASE + 8 * (4 * first_version))

    # First configuration, swap on x[0]. The requests in the cycle of the swap
    # and after it find no new version.
    program.write(SHIFT_ADDR, 2)
    program.write(DELAY_ADDR, 0)
    program.write(VERSION_ADDR, first_version)
    program.wait_loaded()
    program.read(STATUS_ADDR)
    first = idle_cycles(2) + stream_cycles(
        rng, 320, 0.85, 12, {1: 0x5A, 190: 0xC3}, saturate_at=(60, 240), start_frame=6)
    arm_in_swap(first, 3, 0x5B, 0)
    program.stream(first + idle_cycles(24))
    program.read(STATUS_ADDR)

    # Clip status: a read returns the count and clears it, writes without
    # bit 0 change nothing, and a write of 1 clears
    counts = [program.read(CLIP_ADDR), program.read(CLIP_ADDR)]
    program.stream(stream_cycles(rng, 30, 1.0, 12, {}, saturate_at=(8,)) + idle_cycles(24))
    program.write(CLIP_ADDR, 0)
    program.write(CLIP_ADDR, 0xFFFFFFFE)
    counts.append(program.read(CLIP_ADDR))
    program.stream(stream_cycles(rng, 30, 1.0, 12, {}, saturate_at=(8,)) + idle_cycles(24))
    program.write(CLIP_ADDR, 1)
    counts.append(program.read(CLIP_ADDR))
    assert counts[0] >> 16 and counts[1] == 0 and counts[2] >> 16 and counts[3] == 0, counts

    # Second configuration, swap in mid-stream behind a long bulk delay
    program.write(VERSION_ADDR, second_version)
    program.wait_loaded()
    program.write(SHIFT_ADDR, 0xF)
    program.write(SHIFT_ADDR, 0x9)
    program.write(DELAY_ADDR, 0xCF)
    program.read(DELAY_ADDR)
    delay = 37
    program.write(DELAY_ADDR, delay)
    program.read(DELAY_ADDR)
    program.read(SHIFT_ADDR)
    program.read(STATUS_ADDR)
    second = stream_cycles(rng, 300, 0.95, 9, {150: 0x17}, saturate_at=(40, 200))
    arm_in_swap(second, 150, 0x18, delay)
    program.stream(second + idle_cycles(delay + 24))
    program.read(STATUS_ADDR)
    program.read(VERSION_ADDR)
    program.read(CLIP_ADDR)
    program.write(CLIP_ADDR, 0xFFFFFFFF)
    program.read(CLIP_ADDR)

    # A taken request with no frame start after it stays armed, a load then
    # cancels it, and the frames after that load swap nothing
    program.write(VERSION_ADDR, first_version)
    program.wait_loaded()
    program.stream(stream_cycles(rng, 40, 0.9, 1000, {6: 0x2C}) + idle_cycles(delay + 24))
    program.read(STATUS_ADDR)
    program.write(VERSION_ADDR, second_version)
    program.wait_loaded()
    program.read(STATUS_ADDR)
    program.stream(stream_cycles(rng, 160, 0.9, 7, {}) + idle_cycles(delay + 24))
    program.read(STATUS_ADDR)
    program.read(VERSION_ADDR)
    program.read(CLIP_ADDR)

    program.write(DELAY_ADDR, 0)
    add_clip_limits(program, first_version=8)
    add_clip_edges(program, first_version=42)
    program.end()
    return program.words


def steady_sums(target, imaginary, shift, k):
    """Symbol code and tap sums for which one part of a steady output is target.

    Under a steady symbol a + bj and tap sums A + Bj the output is
    (aA - bB) + (bA + aB)j. The other part must not saturate.
    """
    best = None
    for code in range(16):
        a, b = symbol_value(code)
        for first in range(-128 * k, 127 * k + 1):
            if imaginary:
                numerator, divisor = target - b * first, a
            else:
                numerator, divisor = a * first - target, b
            if numerator % divisor:
                continue
            second = numerator // divisor
            if not -128 * k <= second <= 127 * k:
                continue
            other = a * first - b * second if imaginary else b * first + a * second
            if saturates(other, shift):
                continue
            if best is None or abs(other) < best[0]:
                best = (abs(other), code, first, second)
    return None if best is None else best[1:]


def spread(total, k):
    base, extra = divmod(total, k)
    return [base + 1] * extra + [base] * (k - extra)


def add_clip_limits(program, first_version):
    """Steady outputs just inside and just outside each saturation limit.

    The limits are found with the model's own rounding. High limits are set on
    the real part and low ones on the imaginary part. At shift 5 the largest
    sums of either sign stay in range.
    """
    model = program.model
    k = model.k
    cases = []
    for shift in range(MAX_SHIFT):
        high = next(value for value in range(1 << 14) if saturates(value, shift))
        low = next(value for value in range(0, -(1 << 14), -1) if saturates(value, shift))
        phase = shift % 2
        cases += [(shift, phase, False, high, 1), (shift, phase, False, high - 1, -1),
                  (shift, 1 - phase, True, low, -1), (shift, 1 - phase, True, low + 1, 1)]
    cases += [(MAX_SHIFT, 0, False, 768 * k, -1), (MAX_SHIFT, 1, True, -768 * k, 1)]

    # A value that no steady window reaches is replaced by the next one away
    # from the limit, so the expected outcome stays the same
    version = first_version
    for shift, phase, imaginary, target, step in cases:
        for _ in range(8):
            found = steady_sums(target, imaginary, shift, k)
            if found is not None:
                break
            target += step
        if found is None:
            continue
        code, real_sum, imag_sum = found
        rows = [0] * 4
        for tap, (real, imag) in enumerate(zip(spread(real_sum, k), spread(imag_sum, k))):
            rows[tap // 4] |= tap_word(real, imag) << (16 * (tap % 4))
        for store in range(2):
            for row in range(4):
                program.write_row(store, 4 * version + row, rows[row] if store == phase else 0)
        program.write(SHIFT_ADDR, shift)
        program.write(VERSION_ADDR, version)
        program.wait_loaded()

        # Swap at the first frame, then a clear and outputs of full windows
        data = int(("%x" % code) * 8, 16)
        steady = {"sym_valid": 1, "sym_data": data}
        swap = [{"sync_frame": 1, "sync_swap": 1}, {}, dict(steady, sym_frame=1)]
        program.stream(swap + [steady] * 3 + idle_cycles(10))
        program.write(CLIP_ADDR, 1)
        program.stream([steady] * 3 + idle_cycles(10))
        program.read(CLIP_ADDR)
        version += 1


# Edge burst symbols for a high limit on the real part. A target on the
# imaginary part multiplies every symbol by j, and a low limit negates it.
SURGE = (3, 3)
ADJUST = (1, 3)
REST = (-1, -1)


def symbol_code(real, imag):
    return LEVELS.index(real) << 2 | LEVELS.index(imag)


def pack_symbols(symbols):
    data = 0
    for index, (real, imag) in enumerate(symbols):
        data |= symbol_code(real, imag) << (4 * index)
    return data


def edge_taps(total, k):
    """Taps of both phases whose edge burst gives a real sum of total.

    Phase 0 has (a, 0) at tap 0 and c(1 - j) at taps 1 to K-1, phase 1 the
    same taps in reverse order. A burst of 3 + 3j on the c taps and 1 + 3j on
    the a tap sums to 6C + a. Every other window has -1 - j or a misplaced
    symbol on some c tap, which costs at least 2c - 2a, so c must exceed a.
    The a tap is never 0, because it alone tells the phases apart.
    Returns None where taps of this layout cannot reach the sum.
    """
    adjust = (total - 1) % 6 + 1
    weights = spread((total - adjust) // 6, k - 1)
    if max(weights) > 127 or min(weights) <= adjust:
        return None
    taps = [(adjust, 0)] + [(weight, -weight) for weight in weights]
    return [taps, taps[::-1]]


def edge_bursts(k):
    """Symbols that bring the edge burst to every slot, one slot a cycle.

    Returns the symbols, whole cycles of them, and the (symbol index, phase)
    of each burst's end. Phase 0 takes the adjust symbol newest, phase 1
    oldest. At least one rest symbol separates the bursts, and 16 pad each
    end, so no window mixes a burst with the symbols of another stream.
    """
    symbols = [REST] * 16
    ends = []
    for phase in range(2):
        for position in range(8):
            symbols.append(REST)
            while (len(symbols) + k - 1) % 8 != position:
                symbols.append(REST)
            burst = [SURGE] * (k - 1)
            symbols += (burst + [ADJUST]) if phase == 0 else ([ADJUST] + burst)
            ends.append((len(symbols) - 1, phase))
    symbols += [REST] * (-len(symbols) % 8 + 16)
    return symbols, ends


def add_clip_edges(program, first_version):
    """Every slot at the first sum that clips and at the last that does not.

    Each limit of each shift is set on the real and then the imaginary part.
    In one stream the burst reaches the limit once in each of the 16 slots,
    in 16 different cycles, while no other value of the stream saturates. A
    single slot with a wrong limit then changes the count or sets CLIPPED.
    """
    model = program.model
    k = model.k
    version = first_version
    shift_written = None
    for shift in range(MAX_SHIFT + 1):
        high = next(value for value in range(1 << 15) if saturates(value, shift))
        low = next(value for value in range(0, -(1 << 15), -1) if saturates(value, shift))
        for sign, total in ((1, high), (1, high - 1), (-1, -low), (-1, -low - 1)):

            # Skipped at shift 5 for TAPS = 32, where 2K products of at most
            # 3 x 128 give 12288, against limits of 16368 and -16401
            taps = edge_taps(total, k)
            if taps is None:
                continue

            # Taps, shift and a swap at the first frame
            for store in range(2):
                rows = [0] * 4
                for tap, (real, imag) in enumerate(taps[store]):
                    rows[tap // 4] |= tap_word(real, imag) << (16 * (tap % 4))
                for row in range(4):
                    program.write_row(store, 4 * version + row, rows[row])
            if shift != shift_written:
                program.write(SHIFT_ADDR, shift)
                shift_written = shift
            program.write(VERSION_ADDR, version)
            program.wait_loaded()
            rest = {"sym_valid": 1, "sym_data": pack_symbols([REST] * 8)}
            swap = [{"sync_frame": 1, "sync_swap": 1}, {}, dict(rest, sym_frame=1)]
            program.stream(swap + [rest] * 2 + idle_cycles(10))
            program.write(CLIP_ADDR, 1)

            # Real part, then imaginary part
            clipping = saturates(sign * total, shift)
            for part in range(2):
                symbols, ends = edge_bursts(k)
                if part:
                    symbols = [(-imag, real) for real, imag in symbols]
                symbols = [(sign * real, sign * imag) for real, imag in symbols]
                for newest in range(k - 1, len(symbols)):
                    window = [symbols[newest - tap] for tap in range(k)]
                    for phase in range(2):
                        sums = filter_sum(taps[phase], window)
                        if (newest, phase) in ends:
                            assert sums[part] == sign * total and not saturates(sums[1 - part], shift)
                        else:
                            assert not saturates(sums[0], shift) and not saturates(sums[1], shift)
                cycles = [{"sym_valid": 1, "sym_data": pack_symbols(symbols[index:index + 8])}
                          for index in range(0, len(symbols), 8)]
                program.stream(cycles + idle_cycles(10))
                expected = len(ends) << 16 | 1 if clipping else 0
                assert program.read(CLIP_ADDR) == expected, (shift, part, sign * total)
                program.write(CLIP_ADDR, 1)
            version += 1


def write_vectors(path, words, seed, taps):
    name = path.rsplit("/", 1)[-1]
    lines = [
        "// " + "=" * 77,
        "// %s: model vectors for the vectors run" % name,
        "// " + "=" * 77,
        "// Generated by python3 -m model.txps_model vectors --seed %d --taps %d; do not edit."
        % (seed, taps),
        "%08x" % VECTOR_MAGIC,
        "%08x" % VECTOR_FORMAT,
        "%08x" % taps,
    ]
    lines += ["%08x" % word for word in words]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------


def selftest():
    # Symbol levels
    assert symbol_value(0b0000) == (1, 1)
    assert symbol_value(0b0111) == (3, -3)
    assert symbol_value(0b1110) == (-3, -1)

    # Tap layout, real byte low
    row = 0x0403_02FF_7F80_0101
    assert tap_of_row(row, 0) == (1, 1)
    assert tap_of_row(row, 1) == (-128, 127)
    assert tap_of_row(row, 2) == (-1, 2)
    assert tap_of_row(row, 3) == (3, 4)

    # One product: (2 - j)(3 - j) = 5 - 5j
    assert filter_sum([(2, -1)], [(3, -1)]) == (5, -5)

    # Largest sum for K = 12: taps 127 - 128j, symbols -3 - 3j
    assert filter_sum([(127, -128)] * 12, [(-3, -3)] * 12) == (-9180, 36)

    # Round half up and saturation
    assert shape(5, 1) == 3
    assert shape(-5, 1) == -2
    assert shape(-6, 2) == -1
    assert shape(-7, 2) == -2
    assert shape(2047, 2) == 511
    assert shape(2043, 2) == 511
    assert shape(2041, 2) == 510
    assert shape(-600, 0) == -512
    assert shape(-2050, 2) == -512
    assert shape(-2047, 2) == -512
    assert shape(-2046, 2) == -511

    # Sample packing: sample 1 = 3 - 2j
    assert pack_samples([(0, 0), (3, -2)]) == ((0x3FE << 10 | 3) << 20)

    # Latency 7 + D and silence before x[0]
    for delay in (0, 1, 33, 64):
        model = Txps()
        for store in range(2):
            model.stores[store][0] = tap_word(1, 0) | tap_word(2, 0) << 16
            for row in range(1, model.rows):
                model.stores[store][row] = 0
        model.access(True, DELAY_ADDR, delay)
        model.access(True, VERSION_ADDR, 0)
        for _ in range(6):
            model.cycle()
        model.cycle(sync_frame=1, sync_swap=1, sync_time=9)
        model.cycle()
        assert model.loaded and model.armed
        first = None
        for index in range(delay + 12):
            pins = {"sym_valid": 1, "sym_frame": 1, "sym_data": 0x0000_0051} if index == 0 else {}
            valid, data, _ = model.cycle(**pins)
            if valid and first is None:
                first = index
                # x[0] = 1 + 3j, x[1] = 3 + 3j, x[2] = 1 + j, with h[0] = 1 and h[1] = 2
                # y[0] = 1 + 3j, y[1] = x[1] + 2 x[0] = 5 + 9j, y[2] = x[2] + 2 x[1] = 7 + 7j
                assert data & 0xFFFFF == (3 << 10 | 1)
                assert (data >> 40) & 0xFFFFF == (9 << 10 | 5)
                assert (data >> 80) & 0xFFFFF == (7 << 10 | 7)
        assert first == 7 + delay, (delay, first)
        assert model.status() == 9 << 8

    # Requests without a new version: before any load, in the cycle of a
    # swap and after it. None is taken and no later frame swaps.
    model = Txps()
    for store in range(2):
        for row in range(model.rows):
            model.stores[store][4 + row] = tap_word(1, 0) if row == 0 else 0
            model.stores[store][8 + row] = tap_word(2, 0) if row == 0 else 0
    model.cycle(sync_frame=1, sync_swap=1, sync_time=0x20)
    model.cycle()
    assert model.status() == 1 << 19, hex(model.status())
    model.access(True, VERSION_ADDR, 1)
    for _ in range(6):
        model.cycle()
    model.cycle(sym_valid=1, sym_frame=1, sym_data=0)
    model.cycle()
    model.cycle()
    assert model.status() == 1 << 17 | 1 << 19, hex(model.status())
    model.cycle(sync_frame=1, sync_swap=1, sync_time=0x21)
    model.cycle()
    assert model.status() == 0x21 << 8 | 1 << 17 | 1 << 18, hex(model.status())
    model.cycle(sym_valid=1, sym_frame=1, sym_data=0)
    model.cycle(sync_frame=1, sync_swap=1, sync_time=0x22)
    model.cycle()
    assert model.status() == 1 | 0x21 << 8 | 1 << 19, hex(model.status())
    model.cycle(sync_frame=1, sync_swap=1, sync_time=0x23)
    model.cycle(sym_valid=1, sym_frame=1, sym_data=0)
    model.cycle()
    model.cycle()
    assert model.status() == 1 | 0x21 << 8 | 1 << 19, hex(model.status())

    # A load started while armed cancels the swap, and a request in the
    # cycle of a load start is not taken
    model.access(True, VERSION_ADDR, 2)
    for _ in range(6):
        model.cycle()
    model.cycle(sync_frame=1, sync_swap=1, sync_time=0x24)
    model.cycle()
    assert model.status() == 1 | 0x24 << 8 | 1 << 17 | 1 << 18, hex(model.status())
    model.access(True, VERSION_ADDR, 1)
    model.cycle()
    assert model.status() == 1 | 0x24 << 8 | 1 << 16 | 1 << 19, hex(model.status())
    for _ in range(6):
        model.cycle()
    model.cycle(sync_frame=1, sync_swap=1, sync_time=0x25)
    model.access(True, VERSION_ADDR, 2)
    model.cycle()
    for _ in range(6):
        model.cycle(sym_valid=1, sym_frame=1, sym_data=0)
    assert model.status() == 1 | 0x24 << 8 | 1 << 17 | 1 << 19, hex(model.status())

    # Delay change in mid-stream: 3 to 2 drops 3 cycles and leaves a 2-cycle gap
    model = Txps()
    model.access(True, DELAY_ADDR, 3)
    model.cycle()
    model.cycle()
    valid_cycles = []
    for index in range(60):
        if index == 20:
            model.access(True, DELAY_ADDR, 2)
        valid, _, _ = model.cycle(sym_valid=1, sym_data=index)
        valid_cycles.append(valid)
    gap = [index for index in range(60) if index >= 10 and not valid_cycles[index]]
    assert gap == [27, 28], gap

    # Tap-store holding register and register clamps
    model = Txps()
    model.access(True, TAPS1_BASE + 8 * 7 + 4, 0x12345678)
    assert model.access(False, TAPS1_BASE + 8 * 7) == (False, 0)
    model.access(True, TAPS0_BASE + 8 * 3, 0xCAFEF00D)
    model.access(True, TAPS1_BASE + 8 * 9 + 4, 0x0BADBEEF)
    assert model.stores[1][9] == 0x0BADBEEF_CAFEF00D
    assert model.access(True, DELAY_ADDR, 0x41) == (False, 0)
    assert model.access(False, DELAY_ADDR) == (False, 64)
    model.access(True, SHIFT_ADDR, 6)
    assert model.access(False, SHIFT_ADDR) == (False, 5)
    assert model.access(True, STATUS_ADDR, 0) == (True, 0)
    assert ahb_error(0x1014, 2, False) and ahb_error(0x1FFC, 2, True) and ahb_error(0x1011, 2, False)
    assert ahb_error(0x1002, 2, False) and ahb_error(0x1000, 1, False) and ahb_error(0x1010, 1, True)
    assert not ahb_error(0x1010, 2, False) and not ahb_error(0x1010, 2, True)

    # Saturation limits of the rounded value
    for shift, high, low in ((0, 512, -513), (1, 1023, -1026), (2, 2046, -2051),
                             (3, 4092, -4101), (4, 8184, -8201)):
        assert saturates(high, shift) and not saturates(high - 1, shift), shift
        assert saturates(low, shift) and not saturates(low + 1, shift), shift
    assert not saturates(12288, 5) and not saturates(-12288, 5)

    # Edge bursts reach every limit of shifts 0 to 4 at TAPS = 32
    for total in (511, 512, 513, 1022, 1023, 1025, 1026, 2045, 2046, 2050, 2051,
                  4091, 4092, 4100, 4101, 8183, 8184, 8200, 8201):
        taps = edge_taps(total, 16)
        assert filter_sum(taps[0], [ADJUST] + [SURGE] * 15)[0] == total, total
        assert filter_sum(taps[1], [SURGE] * 15 + [ADJUST])[0] == total, total
    symbols, ends = edge_bursts(16)
    assert sorted(2 * (index % 8) + phase for index, phase in ends) == list(range(16))

    # Tap 0 alone, 127 - 128j: 1 + j gives 255 - j, 3 + 3j gives 765 - 3j,
    # which saturates at shift 0 only
    def clip_model():
        model = Txps()
        for store in range(2):
            model.stores[store][0] = tap_word(127, -128)
            for row in range(1, model.rows):
                model.stores[store][row] = 0
        model.access(True, VERSION_ADDR, 0)
        for _ in range(6):
            model.cycle()
        model.cycle(sync_frame=1, sync_swap=1)
        model.cycle()
        for index in range(12):
            model.cycle(sym_valid=1, sym_frame=int(index == 0))
        assert model.active_version == 0 and model.clip() == 0
        return model

    # Symbols on the pins in cycle i give samples in cycle i + 7. The clear
    # after cycle 20 takes effect at the edge that ends it, so a clip in
    # cycle 19 is cleared and one in cycle 20 or 21 is kept alone.
    for offset, expected in ((-1, 0), (0, 1 << 16 | 1), (1, 1 << 16 | 1)):
        model = clip_model()
        data = [0] * 32
        data[2] = data[3] = data[13 + offset] = 0x55555555
        for index in range(32):
            valid, samples, _ = model.cycle(sym_valid=1, sym_data=data[index])
            if index == 10:
                assert samples & 0xFFFFF == (0x3FD << 10 | 511), hex(samples & 0xFFFFF)
                assert model.clip() == 2 << 16 | 1, hex(model.clip())
            if index == 20:
                model.access(True, CLIP_ADDR, 1)
        assert model.access(False, CLIP_ADDR) == (False, expected), (offset, hex(model.clip()))

    # A read returns CLIP of the cycle that its edge ends and clears it at
    # that edge. The clips of cycles 9 and 10 are returned, with one in cycle
    # 19, while one in cycle 20 or 21 is left for the next read.
    for offset, returned, left in ((-1, 3 << 16 | 1, 0), (0, 2 << 16 | 1, 1 << 16 | 1),
                                   (1, 2 << 16 | 1, 1 << 16 | 1)):
        model = clip_model()
        data = [0] * 32
        data[2] = data[3] = data[13 + offset] = 0x55555555
        for index in range(32):
            model.cycle(sym_valid=1, sym_data=data[index])
            if index == 20:
                assert model.access(False, CLIP_ADDR) == (False, returned), offset
        assert model.access(False, CLIP_ADDR) == (False, left), offset
        model.cycle()
        assert model.access(False, CLIP_ADDR) == (False, 0), offset

    # Reads at random gaps in a long stream return every clipping cycle once.
    # Reads of other registers and writes without bit 0 change nothing.
    model = clip_model()
    rng = random.Random(7)
    clipping = 0
    returned = 0
    reads = 0
    for _ in range(6000):
        data = 0x5 << 4 * rng.randrange(8) if rng.random() < 0.4 else 0
        valid, samples, _ = model.cycle(sym_valid=int(rng.random() < 0.9), sym_data=data)
        clipping += valid and any((samples >> 20 * slot) & 0x3FF == 511 for slot in range(16))
        choice = rng.random()
        if choice < 0.04:
            value = model.access(False, CLIP_ADDR)[1]
            assert value & 0xFFFE == 0 and value & 1 == int(value >> 16 > 0), hex(value)
            returned += value >> 16
            reads += 1
        elif choice < 0.08:
            model.access(False, rng.choice((VERSION_ADDR, DELAY_ADDR, SHIFT_ADDR, STATUS_ADDR)))
            model.access(True, CLIP_ADDR, rng.getrandbits(32) & ~1)
    for _ in range(12):
        valid, samples, _ = model.cycle()
        clipping += valid and any((samples >> 20 * slot) & 0x3FF == 511 for slot in range(16))
    returned += model.access(False, CLIP_ADDR)[1] >> 16
    assert returned == clipping and clipping > 1000 and reads > 100, (returned, clipping, reads)

    # A read right after a clear at the same edge finds nothing, and a write of
    # 1 right after a read keeps the clip of their edge
    model = clip_model()
    for index in range(10):
        model.cycle(sym_valid=1, sym_data=0x55555555 if index in (0, 2, 3) else 0)
    model.access(True, CLIP_ADDR, 1)
    assert model.access(False, CLIP_ADDR) == (False, 0)
    model.cycle()
    assert model.access(False, CLIP_ADDR) == (False, 1 << 16 | 1)
    model.access(True, CLIP_ADDR, 1)
    model.cycle()
    assert model.access(False, CLIP_ADDR) == (False, 1 << 16 | 1)
    model.cycle()
    assert model.access(False, CLIP_ADDR) == (False, 0)

    # Writes without bit 0, a shift that does not saturate, the count limit
    # and rst_n
    model = clip_model()
    for index in range(12):
        model.cycle(sym_valid=1, sym_data=0x55555555 if index < 3 else 0)
    assert model.clip() == 3 << 16 | 1
    model.access(True, CLIP_ADDR, 0)
    model.access(True, CLIP_ADDR, 0xFFFFFFFE)
    assert model.access(False, CLIP_ADDR) == (False, 3 << 16 | 1)
    assert model.clip() == 0
    model.access(True, SHIFT_ADDR, 1)
    for index in range(12):
        model.cycle(sym_valid=1, sym_data=0x55555555)
    assert model.clip() == 0
    model.access(True, SHIFT_ADDR, 0)
    model.clips = CLIPS_MAX - 2
    for index in range(12):
        model.cycle(sym_valid=1, sym_data=0x55555555 if index < 4 else 0)
    assert model.clip() == CLIPS_MAX << 16 | 1
    assert model.access(False, CLIP_ADDR) == (False, CLIPS_MAX << 16 | 1)
    assert model.clip() == 0
    for index in range(12):
        model.cycle(sym_valid=1, sym_data=0x55555555 if index < 2 else 0)
    model.cycle(rst_n=0)
    model.cycle(rst_n=0)
    model.cycle(rst_n=0)
    assert model.clip() == 0
    print("selftest passed")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(description="txps reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-checked cases")
    commands = parser.add_subparsers(dest="command")
    vectors = commands.add_parser("vectors", help="write the vector file of the vectors run")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--taps", type=int, default=TAPS)
    vectors.add_argument("--out", default="tests/cases/txps_vectors.hex")
    args = parser.parse_args(argv)
    if args.selftest:
        selftest()
        return 0
    if args.command == "vectors":
        words = build_vectors(args.seed, args.taps)
        write_vectors(args.out, words, args.seed, args.taps)
        print("wrote %s (%d words)" % (args.out, len(words) + 3))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
