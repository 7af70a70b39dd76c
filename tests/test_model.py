# ---------------------------------------------------------------------------
# test_model.py   Hand-worked checks of the reference model
# ---------------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import dmap_model as model  # noqa: E402

RELEASE = 20
PAIR0   = RELEASE + 2

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------


def pack(lane0, lane1):
    data = 0
    for position, value in enumerate(tuple(lane0) + tuple(lane1)):
        data |= (value & 0xFF) << (8 * position)
    return data


def run(pairs, ops=(), cycles=400, access_delay=0):
    """Power up, then send pairs given as {pair index: 64-bit word}."""
    rows = [model.Row(0, 0, 0, 0) for _ in range(RELEASE)]
    while len(rows) < cycles:
        index = len(rows) - PAIR0
        if index in pairs:
            rows.append(model.Row(1, 1, 1, pairs[index]))
        else:
            rows.append(model.Row(1, 1, 0, 0))
    return model.simulate(rows, list(ops), access_delay)


def pair(result, index):
    return next(item for item in result.pairs if item.edge == PAIR0 + index)


def write(address, data):
    return model.Op(RELEASE, True, address, data)

# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------


def test_rounding_half_away_from_zero():
    assert model.round_llr(0) == 0
    assert model.round_llr(2047) == 0
    assert model.round_llr(2048) == 1
    assert model.round_llr(-2047) == 0
    assert model.round_llr(-2048) == -1
    assert model.round_llr(6143) == 1
    assert model.round_llr(6144) == 2
    assert model.round_llr(-6144) == -2


def test_saturation():
    assert model.round_llr(31 * 4096 + 2047) == 31
    assert model.round_llr(31 * 4096 + 2048) == 31
    assert model.round_llr(-(31 * 4096 + 2048)) == -31
    assert model.round_llr(1 << 27) == 31
    assert model.round_llr(-(1 << 27)) == -31

# ---------------------------------------------------------------------------
# Metrics, LLRs and decisions
# ---------------------------------------------------------------------------


def test_metrics_on_level_four():
    # r = 16 and s = 256 give M = 256 * (8 m^2 - 16 m).
    metrics = model.metrics(16, 256, (0, 0, 0, 0))
    assert metrics == [256 * value for value in (504, 280, 120, 24, -8, 24, 120, 280)]


def test_metric_identity():
    # s * m * (8m - r) is s * ((r - a)^2 - r^2) / 32 for every level.
    generator = random.Random(3)
    for _ in range(200):
        r = generator.randint(-128, 127)
        scale = generator.randint(0, 65535)
        metrics = model.metrics(r, scale, (0, 0, 0, 0))
        for level, amplitude in enumerate(model.AMPLITUDES):
            assert 32 * metrics[level] == scale * ((r - amplitude) ** 2 - r * r)


def test_llrs_on_level_four():
    llrs, level = model.demap(16, 256, (0, 0, 0, 0))
    assert llrs == [2, -8, -2]
    assert level == 4


def test_tie_at_zero_input():
    # Levels 3 and 4 tie, so bit 2 has a zero difference and decides 0.
    llrs, level = model.demap(0, 4096, (0, 0, 0, 0))
    assert llrs == [31, -31, 0]
    assert level == 3
    assert model.squared_error(0, level) == 127


def test_zero_scale_uses_priors_only():
    llrs, level = model.demap(50, 0, (0, 0, 0, 0))
    assert llrs == [0, 0, 0]
    assert level == 0

    # P_1 = -512 and P_3 = 511: the m = +-3 levels win and bit 2 ties.
    llrs, level = model.demap(0, 0, (-512, 511, 0, 0))
    assert llrs == [-31, -31, 0]
    assert level == 2


def test_priors_shift_the_decision():
    # r = 32 is midway between levels 4 and 5, which tie until P_3 = 16.
    assert model.demap(32, 4096, (0, 0, 0, 0)) == ([0, -31, -31], 4)
    assert model.demap(32, 4096, (0, 16, 0, 0)) == ([-1, -31, -31], 5)

# ---------------------------------------------------------------------------
# Errors and the scale unit
# ---------------------------------------------------------------------------


def test_squared_error():
    assert model.squared_error(-128, 0) == 127
    assert model.squared_error(127, 7) == 112
    assert model.squared_error(5, 4) == 60
    assert model.squared_error(16, 4) == 0


def test_scale_unit():
    assert model.new_scale(0, 2) == 65535
    assert model.new_scale(2, 2) == 65535
    assert model.new_scale(3, 2) == 43690
    assert model.new_scale(16256, 128) == 516
    assert model.new_scale(3147, 82) == 1707

# ---------------------------------------------------------------------------
# Window and bin
# ---------------------------------------------------------------------------


def test_bin_quantizer():
    assert model.bin_index(200 << 16, 16, 104) == 96
    assert model.bin_index((104 << 16) + 65535, 16, 104) == 0
    assert model.bin_index(230 << 16 | 0xFFFF, 16, 104) == 126
    assert model.bin_index(231 << 16, 16, 104) == 127
    assert model.bin_index((1 << 26) - 1, 0, 0) == 127
    assert model.bin_index((1 << 26) - 1, 31, 0) == 0


def test_window_edges():
    # Pair 128 enters the lane-0 window of pair 0 with its lane-0 slot only.
    pairs = {
        0:   pack((1, 2, 3, 4), (0, 0, 0, 5)),
        128: pack((0, 0, 0, 2), (0, 0, 3, 0)),
        129: pack((0, 0, 0, 3), (0, 0, 0, 1)),
    }
    result = run(pairs, [write(model.ADDR_BIN, 0)])
    assert pair(result, 0).bins == [30 + 25 + 4, 30 + 25 + 4 + 9]
    assert pair(result, 128).bins == [25 + 4 + 9 + 9 + 1, 4 + 9 + 9 + 1]


def test_window_recurrence():
    # The accumulator of the specification against the model's windows.
    generator = random.Random(7)
    pairs = {index: generator.getrandbits(64) for index in range(700)
             if generator.random() < 0.7}
    result = run(pairs, cycles=PAIR0 + 900)

    def slot(number):
        item = pair(result, number // 2) if number >= 0 else None
        if item is None or not item.valid:
            return 0
        return model.slot_energy(item.values[number % 2])

    accumulator = 0
    for p in range(700):
        previous = accumulator
        accumulator += slot(2 * p) + slot(2 * p + 1) - slot(2 * p - 512) - slot(2 * p - 511)
        centre = pair(result, p - 128) if p >= 128 else None
        if centre is not None and centre.valid:
            lane0 = previous + slot(2 * p) - slot(2 * p - 512)
            assert centre.windows == [lane0, accumulator]


def test_pairs_before_reset_are_empty():
    rows = [model.Row(0, 0, 0, 0) for _ in range(RELEASE)]
    rows += [model.Row(1, 1, 1, pack((9,) * 4, (9,) * 4)) for _ in range(30)]
    rows += [model.Row(1, 0, 1, pack((9,) * 4, (9,) * 4)) for _ in range(17)]
    restart = len(rows) + 2
    rows += [model.Row(1, 1, int(edge == restart), pack((1, 0, 0, 0), (0, 1, 0, 0)))
             for edge in range(len(rows), 400)]
    result = model.simulate(rows, [model.Op(restart, True, model.ADDR_BIN, 0)], 0)
    first = next(item for item in result.pairs if item.edge == restart)
    assert first.bins == [2, 2]

# ---------------------------------------------------------------------------
# Latency and outputs
# ---------------------------------------------------------------------------


def test_latency_and_hold():
    word = pack((16, -16, 48, -48), (80, -80, 112, -112))
    result = run({3: word}, cycles=PAIR0 + 200)
    valid_cycles = [cycle for cycle, (valid, _) in enumerate(result.outputs) if valid]
    assert valid_cycles == [PAIR0 + 3 + 139]
    data = result.outputs[PAIR0 + 3 + 139][1]
    assert all(output[1] == 0 for output in result.outputs[:PAIR0 + 3 + 139])
    assert all(output[1] == data for output in result.outputs[PAIR0 + 3 + 139:])
    llrs = model.unpack_llrs(data)
    assert llrs[0][0] == model.demap(16, 4096, (0, 0, 0, 0))[0]
    assert llrs[1][3] == model.demap(-112, 4096, (0, 0, 0, 0))[0]


def test_main_reset_clears_outputs():
    word = pack((16,) * 4, (16,) * 4)
    rows = [model.Row(0, 0, 0, 0) for _ in range(RELEASE)]
    rows += [model.Row(1, 1, 1, word) for _ in range(300)]
    rows += [model.Row(1, 0, 1, word) for _ in range(17)]
    rows += [model.Row(1, 1, 0, 0) for _ in range(150)]
    result = model.simulate(rows, [])
    reset = RELEASE + 300
    assert result.outputs[reset - 1][0] == 1
    assert all(output == (0, 0) for output in result.outputs[reset:])

# ---------------------------------------------------------------------------
# Adaptation
# ---------------------------------------------------------------------------


def adaptation_run(count, rate, extra_ops=(), offset=0, cycles=600):
    # Shift 31 puts every pair into bin 0.
    word = pack((16 + offset,) * 4, (16,) * 4)
    ops = [write(model.ADDR_BIN, 31 << 16),
           model.Op(RELEASE + 50, True, model.ADDR_CTRL, rate << 4)]
    ops += list(extra_ops)
    return run({index: word for index in range(count)}, ops, cycles=cycles)


def test_table_write_reaches_pair_u_plus_16():
    # At rate 1 pair 1 fires, and its table write is used from pair 17 on.
    result = adaptation_run(40, 1)
    assert pair(result, 1).fire == (0, (65535,) * 4)
    assert pair(result, 16).scales[0] == model.DEFAULT_WORD
    assert pair(result, 17).scales[0] == (65535,) * 4


def test_back_to_back_samples_count():
    result = adaptation_run(8, 2, offset=4)
    fires = [index for index in range(8) if pair(result, index).fire]
    assert fires == [3, 7]
    assert pair(result, 3).fire == (0, (8192,) * 4)


def test_rate_lowered_mid_accumulation():
    # Ten samples at rate 7, then rate 1: the next sample fires with count 11.
    word = pack((20,) * 4, (16,) * 4)
    pairs = {index: word for index in range(10)}
    pairs[400] = word
    ops = [write(model.ADDR_BIN, 31 << 16),
           model.Op(RELEASE + 300, True, model.ADDR_CTRL, 0x10)]
    result = run(pairs, ops, cycles=700)
    assert all(pair(result, index).fire is None for index in range(10))
    assert pair(result, 400).fire == (0, (65536 * 11 // 88,) * 4)


def test_freeze_stops_accumulation():
    ops = [model.Op(RELEASE + 50, True, model.ADDR_CTRL, 0x11)]
    result = adaptation_run(40, 1, ops)
    assert all(item.fire is None for item in result.pairs)
    assert all(item.scales[0] == model.DEFAULT_WORD for item in result.pairs if item.scales)

# ---------------------------------------------------------------------------
# Registers and table port
# ---------------------------------------------------------------------------


def test_register_reset_values():
    registers = model.Registers()
    expected = {0x00: 0x444D4150, 0x01: 0x70, 0x02: 0x00100068, 0x0A: 0x202, 0x0B: 0, 0xFF: 0}
    for address in range(0x100):
        assert registers.read(address) == (expected.get(address, 0), model.FULL_MASK)


def test_register_fields():
    registers = model.Registers()
    registers.write(model.ADDR_CTRL, 0)
    assert registers.read(model.ADDR_CTRL)[0] == 0x10
    registers.write(model.ADDR_CTRL, 0xFFFFFFFF)
    assert registers.read(model.ADDR_CTRL)[0] == 0x71
    registers.write(model.ADDR_PRIOR13, 0xFFFFFE00)
    assert registers.priors == (-512, -1, 0, 0)
    assert registers.write(model.ADDR_TABLE_CMD, 0xFFFFFFFF) == (True, 127)
    assert registers.read(model.ADDR_TABLE_CMD)[0] == 0x17F
    registers.write(model.ADDR_ID, 0)
    assert registers.read(model.ADDR_ID)[0] == model.ID_VALUE


def test_preload_waits_for_adaptation_write():
    probe = adaptation_run(40, 1)
    write_edge = next(event[0] for event in probe.events if event[1] == "table write")
    ops = [model.Op(write_edge - 1, True, model.ADDR_TABLE_CMD, 5)]
    result = adaptation_run(40, 1, ops)
    preload = next(event[0] for event in result.events if event[1] == "preload")
    assert result.performed[2] == write_edge - 1
    assert preload == write_edge + 1


def test_readback_of_preloaded_bin():
    ops = [write(model.ADDR_PRE_LO, 0x00020001), write(model.ADDR_PRE_HI, 0x00040003),
           write(model.ADDR_TABLE_CMD, 9), write(model.ADDR_TABLE_CMD, 0x109),
           model.Op(RELEASE, False, model.ADDR_RB_HI), model.Op(RELEASE, False, model.ADDR_STATUS)]
    result = run({}, ops)
    assert result.reads[4] == (0x00040003, model.FULL_MASK)
    assert result.reads[5] == (0x203, model.FULL_MASK)
