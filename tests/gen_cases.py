#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py   Generates the DMAP test cases from the model
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dmap_model as model  # noqa: E402

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

CASES_DIR        = ROOT / "tests" / "cases"
FLAGS            = 0x1
RESET_CYCLES     = 17
POWER_UP_CYCLES  = 20
DRAIN_CYCLES     = 145

REGISTER_SPACING = 110
PRELOAD_SPACING  = 240
READBACK_SPACING = 370
QUIET_BEFORE     = model.WRITE_STAGE + 2
QUIET_AFTER      = model.ACCESS_WINDOW + 2

# Every case is rerun with these access edges, counted from the start of each
# access, and must give the same checked outputs and reads at all of them.
SWEEP_DELAYS     = (0, 12, 24, 36, 48, 60)

CTRL             = model.ADDR_CTRL
BIN              = model.ADDR_BIN
PRIOR13          = model.ADDR_PRIOR13
PRIOR57          = model.ADDR_PRIOR57
PRE_LO           = model.ADDR_PRE_LO
PRE_HI           = model.ADDR_PRE_HI
TABLE_CMD        = model.ADDR_TABLE_CMD
RB_LO            = model.ADDR_RB_LO
RB_HI            = model.ADDR_RB_HI
STATUS           = model.ADDR_STATUS

UNIFORM = (1,) * model.LEVELS

# ---------------------------------------------------------------------------
# Symbols
# ---------------------------------------------------------------------------


def clamp8(value):
    return max(-128, min(127, value))


def pack(values):
    data = 0
    for position, value in enumerate(values):
        data |= (value & 0xFF) << (8 * position)
    return data


def shaping(nu):
    """Maxwell-Boltzmann level weights and the matching s10 log-priors."""
    weights = [math.exp(-nu * (2 * i - 7) ** 2) for i in range(model.LEVELS)]
    priors = [round(32 * nu * (1 - m * m)) for m in (1, 3, 5, 7)]
    return weights, priors


def prior_words(priors):
    p1, p3, p5, p7 = (value & 0x3FF for value in priors)
    return (p3 << 16) | p1, (p7 << 16) | p5


def qam_symbol(rng, gain, sigma, weights=UNIFORM):
    values = []
    for _ in range(2 * model.DIMENSIONS):
        level = rng.choices(range(model.LEVELS), weights)[0]
        noise = rng.gauss(0, sigma) if sigma else 0
        values.append(clamp8(round(gain * model.AMPLITUDES[level] + noise)))
    return pack(values)


def steady_symbol(rng, gain, sigma):
    """Every slot uses each amplitude 16, 48, 80 and 112 once, so the
    noise-free slot energy is constant."""
    values = []
    for _ in range(model.LANES):
        magnitudes = [16, 48, 80, 112]
        rng.shuffle(magnitudes)
        for magnitude in magnitudes:
            sign = rng.choice((-1, 1))
            values.append(clamp8(round(gain * sign * magnitude + rng.gauss(0, sigma))))
    return pack(values)


def steady_gain(shift, sigma):
    """Gain that centres the steady window energy in its bin."""
    target = 10.5 * (1 << shift) / 512
    return math.sqrt((target - 4 * sigma * sigma) / 21504)


def sweep_symbol(index):
    """Pair index walks every dimension of both lanes through all 256 values of r."""
    return pack([((index + 37 * position) % 256) - 128 for position in range(2 * model.DIMENSIONS)])


def extreme_symbol(rng):
    choices = (-128, 127, -128, 127, 0, -1, 1)
    values = []
    for _ in range(2 * model.DIMENSIONS):
        if rng.random() < 0.5:
            values.append(rng.choice(choices))
        else:
            values.append(rng.randint(-128, 127))
    return pack(values)


# The lane-0 slot energy climbs by 512 at every pair and wraps after 85 pairs,
# while the lane-1 slot energy stays at 1024. Because 256 pairs hold three
# periods and one pair more, both windows climb one bin per pair from bin 20
# to 104 and then wrap, so both lanes read at every edge. At rate 1 the second
# visit to each bin fires, which gives runs of 85 consecutive table writes.
SAWTOOTH_PERIOD = 85
SAWTOOTH_SHIFT  = 9
SAWTOOTH_OFFSET = 11714


def four_squares(energy):
    """Four magnitudes of at most 128 whose squares add up to energy."""
    for a in range(min(128, math.isqrt(energy)), -1, -1):
        rest = energy - a * a
        for b in range(min(a, math.isqrt(rest)), -1, -1):
            left = rest - b * b
            for c in range(min(b, math.isqrt(left)), -1, -1):
                d = math.isqrt(left - c * c)
                if d <= c and c * c + d * d == left:
                    return (a, b, c, d)
    raise ValueError(energy)


def sawtooth_symbol(rng, pair_index):
    energies = (1024 + 512 * (pair_index % SAWTOOTH_PERIOD), 1024)
    values = []
    for energy in energies:
        squares = list(four_squares(energy))
        rng.shuffle(squares)
        values += [-value if value == 128 else value * rng.choice((-1, 1))
                   for value in squares]
    return pack(values)

# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.rows = []
        self.ops = []
        self.cfg_rst_n = 0
        self.rst_n = 0
        self.last_valid = -10 ** 6
        self.next_access = 0
        self.init_end = 0

    @property
    def now(self):
        return len(self.rows)

    def _row(self, valid, data):
        self.rows.append(model.Row(self.cfg_rst_n, self.rst_n, valid, data))
        if valid and self.rst_n:
            self.last_valid = self.now - 1

    # ------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------

    def idle(self, cycles):
        # Idle slots carry random data, which must never reach the outputs.
        for _ in range(cycles):
            self._row(0, self.rng.getrandbits(64))

    def idle_until(self, cycle):
        self.idle(max(0, cycle - self.now))

    def send(self, words):
        for word in words:
            self._row(1, word)

    def stream(self, count, symbol):
        self.send(symbol(index) for index in range(count))

    def bursts(self, symbol, gaps, lengths=(1, 2, 3, 8, 20)):
        """Send a burst before every gap in the list and one after the last."""
        sent = 0
        for gap in list(gaps) + [None]:
            length = self.rng.choice(lengths)
            self.send(symbol(sent + index) for index in range(length))
            sent += length
            if gap is not None:
                self.idle(gap)

    def finish(self):
        self.idle(DRAIN_CYCLES)
        self.idle_until(max(self.next_access, self.init_end) + QUIET_AFTER)

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def resets(self, main_cycles, control_cycles, busy_symbol=None):
        """Assert both resets together (a length of 0 leaves one alone) and
        return the cycle at which the later one is released."""
        longest = max(main_cycles, control_cycles)
        release = self.now + longest
        for cycle in range(longest):
            self.rst_n = int(main_cycles <= cycle)
            self.cfg_rst_n = int(control_cycles <= cycle)
            if busy_symbol is None:
                self.idle(1)
            else:
                self._row(1, busy_symbol(cycle))
        self.rst_n = 1
        self.cfg_rst_n = 1
        if main_cycles:
            self.init_end = self.now - longest + main_cycles + 2 + model.INIT_CYCLES
        return release

    def power_up(self):
        return self.resets(POWER_UP_CYCLES, POWER_UP_CYCLES)

    # ------------------------------------------------------------------
    # Control accesses
    # ------------------------------------------------------------------

    def access(self, write, address, data=0, at=None, spacing=REGISTER_SPACING):
        start = max(self.now if at is None else at, self.next_access)
        self.ops.append(model.Op(start, write, address, data))
        self.next_access = max(start, self.init_end) + spacing
        return start

    def read(self, address, at=None):
        return self.access(False, address, at=at)

    def write(self, address, data, at=None, spacing=REGISTER_SPACING):
        return self.access(True, address, data, at=at, spacing=spacing)

    def configure(self, *accesses):
        """Run accesses in a gap long enough that no pair in flight sees them."""
        start = max(self.now, self.last_valid + QUIET_BEFORE)
        for access in accesses:
            if access[0] == "r":
                start = self.read(access[1], at=start)
            else:
                start = self.write(access[1], access[2], at=start)
        self.idle_until(max(start, self.init_end) + QUIET_AFTER)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def write_files(self, result):
        folder = CASES_DIR / self.name
        folder.mkdir(parents=True, exist_ok=True)
        model.write_hex(folder / "meta.hex", [len(self.rows), len(self.ops), FLAGS], 8)
        model.write_hex(folder / "in.hex", [model.encode_row(row) for row in self.rows], 17)
        outputs = [model.encode_output(int(care), valid, data)
                   for care, (valid, data) in zip(result.care, result.outputs)]
        model.write_hex(folder / "out.hex", outputs, 37)
        words = []
        for index, op in enumerate(self.ops):
            read = result.reads[index]
            if op.check and read is not None:
                value, known = read
                words.append(model.encode_op(op, value & op.mask & known, op.mask & known))
            else:
                words.append(model.encode_op(op))
        model.write_hex(folder / "ops.hex", words, 40)

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def case_smoke():
    case = Case("smoke", 101)
    rng = case.rng
    release = case.power_up()
    case.read(model.ADDR_ID, at=release)
    case.read(STATUS)
    case.read(CTRL)
    case.stream(360, lambda index: qam_symbol(rng, 1.0, 6))
    case.finish()
    return case


def case_workload():
    case = Case("workload", 202)
    rng = case.rng
    weights, priors = shaping(0.04)
    low, high = prior_words(priors)
    case.power_up()
    case.configure(("w", BIN, (15 << 16) | 112), ("w", PRIOR13, low), ("w", PRIOR57, high),
                   ("w", CTRL, 0x40))

    def symbol(index):
        gain = 1.0 + 0.13 * math.sin(2 * math.pi * index / 1700) \
            + 0.04 * math.sin(2 * math.pi * index / 430)
        sigma = 10 + 5 * math.sin(2 * math.pi * index / 1100 + 1)
        return qam_symbol(rng, gain, sigma, weights)

    case.stream(4000, symbol)
    case.finish()
    return case


def case_adapt():
    case = Case("adapt", 303)
    rng = case.rng
    shift = 20
    bin_word = shift << 16
    readback = (("w", TABLE_CMD, 0x100 | 10), ("r", RB_LO), ("r", RB_HI))
    case.power_up()

    # rate 1, sigma 8
    case.configure(("w", BIN, bin_word), ("w", CTRL, 0x10))
    gain = steady_gain(shift, 8)
    case.stream(400, lambda index: steady_symbol(rng, gain, 8))

    # rate 7, sigma 14, one bin throughout
    case.configure(*readback, ("w", CTRL, 0x70))
    gain = steady_gain(shift, 14)
    case.stream(700, lambda index: steady_symbol(rng, gain, 14))

    # rate lowered to 2 with a partial count, sigma 20
    case.configure(*readback, ("w", CTRL, 0x20))
    gain = steady_gain(shift, 20)
    case.stream(400, lambda index: steady_symbol(rng, gain, 20))

    # frozen at rate 3
    case.configure(*readback, ("w", CTRL, 0x31), ("r", CTRL))
    gain = steady_gain(shift, 8)
    case.stream(300, lambda index: steady_symbol(rng, gain, 8))

    # released at rate 3
    case.configure(*readback, ("w", CTRL, 0x30))
    gain = steady_gain(shift, 14)
    case.stream(300, lambda index: steady_symbol(rng, gain, 14))

    case.configure(*readback, ("r", STATUS))
    case.finish()
    return case


def write_runs(case, length):
    """First edges of runs of at least length consecutive table writes."""
    padding = [model.Row(1, 1, 0, 0)] * model.WRITE_STAGE
    result = model.simulate(case.rows + padding, case.ops)
    edges = [event[0] for event in result.events if event[1] == "table write"]
    runs = []
    first = 0
    for index in range(1, len(edges) + 1):
        if index == len(edges) or edges[index] != edges[index - 1] + 1:
            if index - first >= length:
                runs.append(edges[first])
            first = index
    return runs


def case_table():
    case = Case("table", 404)
    rng = case.rng
    release = case.power_up()

    # preload and readback in quiet
    case.write(PRE_LO, (3000 << 16) | 2000, at=release)
    case.write(PRE_HI, (9000 << 16) | 6000)
    case.write(TABLE_CMD, 3)
    case.write(TABLE_CMD, 0x100 | 50)
    case.read(RB_HI)
    case.write(TABLE_CMD, 0x100 | 3)
    case.read(RB_LO)
    case.read(STATUS)
    case.configure(("r", TABLE_CMD), ("w", PRE_LO, (2600 << 16) | 1300),
                   ("w", BIN, (SAWTOOTH_SHIFT << 16) | SAWTOOTH_OFFSET), ("w", CTRL, 0x10))

    # Bins change on both lanes every cycle: the readback times out, and the
    # preload meets a run of adaptation writes at rate 1. The timed-out
    # readback names bin 5, which keeps the default scales, so a late
    # readback would replace the bin 3 word in RB_LO and RB_HI.
    start = case.now
    case.write(TABLE_CMD, 0x100 | 5, at=start + 270, spacing=READBACK_SPACING)
    case.stream(780, lambda index: sawtooth_symbol(rng, index))
    run_start = [edge for edge in write_runs(case, SAWTOOTH_PERIOD) if edge > case.next_access][0]
    case.write(TABLE_CMD, 120, at=run_start, spacing=PRELOAD_SPACING)
    case.configure(("r", STATUS), ("r", RB_LO), ("r", RB_HI),
                   ("w", TABLE_CMD, 0x100 | 120), ("r", RB_LO),
                   ("w", BIN, 0x00100068), ("w", CTRL, 0x70),
                   ("w", PRE_LO, (1500 << 16) | 700), ("w", PRE_HI, (12000 << 16) | 5000))

    # preload and readback under traffic, then traffic moves into the bin
    start = case.now
    case.write(TABLE_CMD, 100, at=start + 200, spacing=PRELOAD_SPACING)
    case.write(TABLE_CMD, 0x100 | 100, spacing=READBACK_SPACING)
    case.read(RB_LO)
    case.read(RB_HI)
    case.write(PRE_LO, (4 << 16) | 1)
    case.write(PRE_HI, (65535 << 16) | 16)

    def ramp(index):
        gain = 1.0 if index < 600 else min(1.12, 1.0 + 0.12 * (index - 600) / 250)
        return qam_symbol(rng, gain, 8)

    case.stream(1000, ramp)
    case.configure(("w", CTRL, 0x10))

    # rate 1 with noise-free unbroken traffic
    start = case.now
    case.write(TABLE_CMD, 120, at=start + 150, spacing=PRELOAD_SPACING)
    case.write(TABLE_CMD, 0x100 | 120, spacing=READBACK_SPACING)
    case.read(RB_LO)
    case.write(TABLE_CMD, 0x100 | 64, spacing=READBACK_SPACING)
    case.read(RB_HI)
    case.read(STATUS)
    case.stream(900, lambda index: qam_symbol(rng, 1.0, 0))
    case.finish()
    return case


def case_regs():
    case = Case("regs", 505)
    rng = case.rng
    release = case.power_up()

    # reset values, read under traffic from the first accepted pair
    for address in range(0x0C):
        case.read(address, at=release)
    case.stream(300, lambda index: qam_symbol(rng, 1.0, 8))

    # writes that leave the datapath alone, under traffic
    for address, data in ((PRE_LO, 0xDEADBEEF), (PRE_HI, 0x12345678),
                          (model.ADDR_ID, 0xFFFFFFFF), (RB_LO, 0xFFFFFFFF),
                          (STATUS, 0xFFFFFFFF), (0x0B, 0xFFFFFFFF)):
        case.write(address, data)
    for address in (model.ADDR_ID, PRE_LO, PRE_HI):
        case.read(address)
    case.stream(300, lambda index: qam_symbol(rng, 1.0, 8))

    # fields and unused bits
    case.configure(("w", CTRL, 0x0), ("r", CTRL), ("w", CTRL, 0xFFFFFFFF), ("r", CTRL),
                   ("w", BIN, 0xFFFFFFFF), ("r", BIN),
                   ("w", PRIOR13, 0xFFFFFFFF), ("r", PRIOR13),
                   ("w", PRIOR57, 0x5555AAAA), ("r", PRIOR57),
                   ("r", RB_LO), ("r", STATUS),
                   ("w", TABLE_CMD, 0xFFFFFFFF), ("r", TABLE_CMD), ("r", STATUS),
                   ("w", TABLE_CMD, 0xFFFFFE85), ("r", TABLE_CMD),
                   ("w", TABLE_CMD, 0x105), ("r", RB_LO))

    # priors and bin fields changed between streams
    weights, priors = shaping(0.04)
    low, high = prior_words(priors)
    case.configure(("w", CTRL, 0x50), ("w", BIN, (15 << 16) | 112),
                   ("w", PRIOR13, low), ("w", PRIOR57, high))
    case.stream(300, lambda index: qam_symbol(rng, 1.0, 10, weights))

    low, high = prior_words((-200, 150, -75, 300))
    case.configure(("w", BIN, (17 << 16) | 30), ("w", PRIOR13, low), ("w", PRIOR57, high))
    case.stream(300, lambda index: qam_symbol(rng, 1.1, 12))
    case.finish()
    return case


def case_gaps():
    case = Case("gaps", 606)
    rng = case.rng
    case.power_up()

    def extreme(index):
        return extreme_symbol(rng)

    # one bin, extreme scales and priors, table frozen
    low, high = prior_words((-512, 511, -512, 511))
    case.configure(("w", BIN, 31 << 16), ("w", PRE_LO, (1 << 16) | 0),
                   ("w", PRE_HI, (32768 << 16) | 65535), ("w", TABLE_CMD, 0),
                   ("w", PRIOR13, low), ("w", PRIOR57, high), ("w", CTRL, 0x71))
    case.bursts(extreme, (1, 2, 3, 5, 9, 17, 60, 133, 139, 140, 300))

    low, high = prior_words((511, 0, -512, 0))
    case.configure(("w", PRE_LO, (65535 << 16) | 65535), ("w", PRE_HI, (2 << 16) | 0),
                   ("w", TABLE_CMD, 0), ("w", PRIOR13, low), ("w", PRIOR57, high))
    case.bursts(extreme, (1, 1, 2, 4, 128, 129, 255))

    # Small scales keep the LLRs clear of saturation, so their rounding shows
    # the low bits of the minima, while every dimension sweeps all of r.
    for low, high, priors in (((11 << 16) | 3, (250 << 16) | 97, (0, 0, 0, 0)),
                              ((7 << 16) | 40, (180 << 16) | 2, (5, -3, 8, -6))):
        prior_low, prior_high = prior_words(priors)
        case.configure(("w", PRE_LO, low), ("w", PRE_HI, high), ("w", TABLE_CMD, 0),
                       ("w", PRIOR13, prior_low), ("w", PRIOR57, prior_high))
        case.stream(256, sweep_symbol)

    # adaptation at rate 1 across gaps
    def mixed(index):
        if rng.random() < 0.8:
            return qam_symbol(rng, rng.choice((0.9, 1.0, 1.1)), 9)
        return extreme_symbol(rng)

    # With offset 0 the sparse windows spread over the middle bins.
    case.configure(("w", BIN, 16 << 16), ("w", PRIOR13, 0), ("w", PRIOR57, 0),
                   ("w", CTRL, 0x10))
    case.bursts(mixed, (1, 2, 3, 1, 1, 150, 256, 257, 1, 7, 299, 300, 1, 1, 2),
                lengths=(1, 2, 5, 20, 40, 60))
    case.finish()
    return case


def case_mreset():
    case = Case("mreset", 707)
    rng = case.rng
    low, high = prior_words((20, -30, 40, -50))

    def symbol(index):
        return qam_symbol(rng, 1.0, 10)

    case.power_up()
    case.configure(("w", CTRL, 0x20), ("w", PRIOR13, low), ("w", PRIOR57, high),
                   ("w", PRE_LO, 0x01234567))
    case.stream(600, symbol)

    # minimum length in mid-traffic, access in the first cycle after
    release = case.resets(RESET_CYCLES, 0, symbol)
    case.read(CTRL, at=release)
    case.read(PRIOR13)
    case.read(PRE_LO)
    case.write(PRE_HI, 0x89ABCDEF)
    case.read(STATUS)
    case.stream(800, symbol)

    # a second reset during initialization
    case.resets(RESET_CYCLES, 0, symbol)
    case.stream(40, symbol)
    release = case.resets(RESET_CYCLES + 3, 0, symbol)
    case.read(PRE_HI, at=release)
    case.read(BIN)
    case.stream(500, symbol)
    case.finish()
    return case


def case_creset():
    case = Case("creset", 808)
    rng = case.rng
    weights, priors = shaping(0.03)
    low, high = prior_words(priors)

    def symbol(index):
        gain = 1.0 + 0.1 * math.sin(2 * math.pi * index / 900)
        return qam_symbol(rng, gain, 9, weights)

    case.power_up()
    case.configure(("w", BIN, (15 << 16) | 112), ("w", PRIOR13, low), ("w", PRIOR57, high),
                   ("w", CTRL, 0x30))
    case.stream(600, symbol)

    release = case.resets(0, RESET_CYCLES, symbol)
    case.read(PRIOR13, at=release)
    case.read(CTRL)
    case.write(PRE_LO, 0x0BADF00D)
    case.read(PRE_LO)
    case.stream(600, lambda index: symbol(600 + index))

    release = case.resets(0, 40, symbol)
    case.write(PRE_HI, 0x00C0FFEE, at=release)
    case.read(PRE_HI)
    case.read(BIN)
    case.stream(500, lambda index: symbol(1200 + index))
    case.finish()
    return case


def case_both():
    case = Case("both", 909)
    rng = case.rng
    low, high = prior_words((-10, 25, 60, -90))

    def symbol(index):
        return qam_symbol(rng, 1.0, 11)

    case.power_up()
    case.configure(("w", CTRL, 0x20), ("w", PRIOR13, low), ("w", PRIOR57, high))
    case.stream(500, symbol)

    # control released first
    release = case.resets(RESET_CYCLES + 8, RESET_CYCLES, symbol)
    case.read(CTRL, at=release)
    case.write(PRE_LO, 0x5A5A5A5A)
    case.read(PRE_LO)
    case.stream(600, symbol)

    # main released first
    release = case.resets(RESET_CYCLES, RESET_CYCLES + 6, symbol)
    case.read(PRE_LO, at=release)
    case.read(PRIOR13)
    case.read(STATUS)
    case.stream(500, symbol)
    case.finish()
    return case


CASES = {
    "smoke":    case_smoke,
    "workload": case_workload,
    "adapt":    case_adapt,
    "table":    case_table,
    "regs":     case_regs,
    "gaps":     case_gaps,
    "mreset":   case_mreset,
    "creset":   case_creset,
    "both":     case_both,
}

# ---------------------------------------------------------------------------
# Checks and summary
# ---------------------------------------------------------------------------


def sweep(case, nominal):
    """Fail where the access edge changes a checked output or read."""
    failures = []
    for delay in SWEEP_DELAYS:
        result = model.simulate(case.rows, case.ops, delay)
        failures += [f"delay {delay}: {problem}" for problem in result.problems]
        for cycle, (care, expected, seen) in enumerate(
                zip(nominal.care, nominal.outputs, result.outputs)):
            if care and expected != seen:
                failures.append(f"delay {delay}: output differs at cycle {cycle}")
                break
        for index, op in enumerate(case.ops):
            first, second = nominal.reads[index], result.reads[index]
            if op.check and first is not None:
                known = op.mask & first[1] & second[1]
                if (first[0] ^ second[0]) & known:
                    failures.append(f"delay {delay}: read of op {index} differs")
    return failures


def summary(case, result):
    events = result.events
    kinds = {}
    for event in events:
        kinds[event[1]] = kinds.get(event[1], 0) + 1
    bins = {bin_number for pair in result.pairs if pair.scales for bin_number in pair.bins}
    outputs = sum(valid for valid, _ in result.outputs)
    waits = [edge - result.performed[index]
             for index, op in enumerate(case.ops)
             for edge, kind, *rest in events
             if kind == "preload" and result.completed[index] == edge]
    text = (f"{case.name:9s} cycles {len(case.rows):5d}  ops {len(case.ops):3d}  "
            f"outputs {outputs:5d}  bins {len(bins):3d}  "
            f"fires {kinds.get('fire', 0):4d}  writes {kinds.get('table write', 0):4d}  "
            f"dropped {kinds.get('table write dropped', 0):3d}  "
            f"readbacks {kinds.get('readback', 0)}/{kinds.get('readback timeout', 0)}")
    if waits:
        text += f"  preload wait {max(waits)}"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the DMAP test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(argv)
    names = arguments.names or list(CASES)

    status = 0
    for name in names:
        case = CASES[name]()
        result = model.simulate(case.rows, case.ops)
        failures = sweep(case, result)
        if failures:
            status = 1
            print(f"{name}: not robust against the access edge")
            for line in failures[:10]:
                print(f"  {line}")
            continue
        case.write_files(result)
        print(summary(case, result))
    return status


if __name__ == "__main__":
    sys.exit(main())
