import copy
import random
import time

import pytest

from plain_tile import PlainTile
from rxeq.channel import Channel
from rxeq.tile import (ADAPT, STEP, FFE, DFE, PHASE_CTRL, PHASE, INFO, TAP_POS, TAP_WT,
                       FULL, TileModel, float_sum_width, pack_word, saturate, unpack_word)

AMPLITUDE = 12.0


class Driver:
    """Runs a tile with a queue of register writes, one every three cycles."""

    def __init__(self, tile):
        self.tile = tile
        self.queue = []

    def write(self, addr, data):
        self.queue.append((addr, data))

    def edge(self, adc=0, rst_n=1):
        request = {}
        if rst_n and self.queue and self.tile.time % 3 == 0:
            addr, data = self.queue.pop(0)
            request = dict(req=1, we=1, addr=addr, wdata=data)
        self.tile.edge(rst_n=rst_n, adc=adc, **request)
        return self.tile.outputs()

    def drain(self, adc=0):
        while self.queue:
            self.edge(adc)
        self.edge(adc)
        self.edge(adc)


def phase_ctrl(kp, ki, gain, target):
    return kp | ki << 4 | (gain & 15) << 8 | (target & 63) << 16


# Sample packing

def test_pack_round_trip():
    rng = random.Random(3)
    for _ in range(100):
        samples = [rng.randint(-32, 31) for _ in range(32)]
        word = pack_word(samples)
        assert word < 1 << 192
        assert unpack_word(word) == samples
    assert pack_word([-1] + [0] * 31) == 0x3F
    assert pack_word([0] * 31 + [1]) == 1 << 186


# Floating-tap sum width

@pytest.mark.parametrize("taps", range(2, 7))
def test_sum_width_bound(taps):
    width = float_sum_width(taps)
    bound = 190 + 64 * (taps + 1)
    assert bound <= (1 << (width - 1)) - 1
    assert width == (10 if taps <= 4 else 11)


def extreme_run(taps, polarity):
    tile = TileModel(taps, trace=True)
    driver = Driver(tile)
    if polarity > 0:
        steady = pack_word([31] * 32)
        alternating = pack_word([31, -32] * 16)
    else:
        steady = pack_word([-32] * 32)
        alternating = pack_word([-32, 31] * 16)
    for _ in range(4):
        driver.edge(steady, rst_n=0)
    for _ in range(30):
        driver.edge(steady)

    # Weights before the FFE, so that the decisions never leave the steady level
    positions = [0, 31, 32, 100, 200, 255][:taps]
    for k, position in enumerate(positions):
        driver.write(TAP_POS + k, position)
    for k in range(taps):
        driver.write(TAP_WT + k, 0x40)
    driver.write(DFE, 0x40 | 64 << 8)
    driver.write(FFE, 0x20 | 0x20 << 8)
    driver.drain(steady)
    for _ in range(15):
        driver.edge(steady)

    first = tile.time
    driver.edge(alternating)
    driver.edge(alternating)
    for _ in range(12):
        driver.edge(steady)
    return tile, tile.words[first]


@pytest.mark.parametrize("polarity", [1, -1])
@pytest.mark.parametrize("taps", range(2, 7))
def test_extreme_sums(taps, polarity):
    tile, word = extreme_run(taps, polarity)
    assert tile.f == [-64] * taps and tile.h1 == -64
    assert tile.c_pre == -32 and tile.c_post == -32
    top = (1 << (tile.vw - 1)) - 1

    # every selected history bit sits at the steady level
    for mask in word.sel:
        assert mask == (FULL if polarity > 0 else 0)

    for s in range(2, 32, 2):
        u, v = word.u[s], word.v[s]
        if polarity > 0:
            assert u == 190 and v == 190 + 64 * taps
            assert word.zp[s] == 255
        else:
            assert u == -188 and v == -188 - 64 * taps
            assert word.zm[s] == -256
        for tap1_sum in (v - word.h1, v + word.h1):
            assert -top - 1 <= tap1_sum <= top
        assert word.zp[s] == saturate(v - word.h1, 9)
        assert word.zm[s] == saturate(v + word.h1, 9)
        assert (word.d >> s & 1) == (1 if polarity > 0 else 0)


# Cross-check against a symbol-by-symbol tile

@pytest.mark.parametrize("taps", [2, 4, 6])
def test_matches_plain_model(taps):
    rng = random.Random(taps)
    channel = Channel(seed=taps, noise=0.8)
    words = channel.words(1500)
    fast = TileModel(taps)
    plain = PlainTile(taps)
    choices = [ADAPT, STEP, FFE, DFE, PHASE_CTRL, PHASE, INFO]
    next_request = 20
    compared = 0
    for t, adc in enumerate(words):
        rst_n = 0 if t < 14 or rng.random() < 0.002 else 1
        request = {}
        if t >= next_request:
            next_request = t + rng.randint(3, 6)
            addr = rng.choice(choices + [TAP_POS + rng.randrange(8), TAP_WT + rng.randrange(8),
                                         rng.randrange(256)])
            data = rng.getrandbits(32)
            if addr == ADAPT and rng.random() < 0.7:
                data |= 0x7FF
            request = dict(req=1, we=int(rng.random() < 0.4), addr=addr, wdata=data)
        fast.edge(rst_n=rst_n, adc=adc, **request)
        plain.edge(rst_n=rst_n, adc=adc, **request)
        out = fast.outputs()
        if t > 24:
            assert out["dec_known"] and out["snp_known"] and out["pi_known"] and out["reg_known"]
            assert out["dec"] == plain.dec, t
            assert out["snp"] == plain.snp, t
            assert out["pi"] == plain.pi, t
            assert (out["ack"], out["rdata"]) == (plain.ack, plain.rdata), t
            compared += 1
    assert compared > 1400


# Known flags

def test_known_flags_follow_reset():
    rng = random.Random(7)
    tile = TileModel(4)
    out = tile.outputs()
    assert not (out["dec_known"] or out["pi_known"] or out["snp_known"] or out["reg_known"])

    reset_edge = 10
    for t in range(30):
        adc = pack_word([rng.randint(-32, 31) for _ in range(32)])
        tile.edge(rst_n=0 if t == reset_edge else 1, adc=adc)
        out = tile.outputs()
        assert out["pi_known"] == (t >= reset_edge)
        assert out["reg_known"] == (t >= reset_edge)

        # word r-1 is the first to sample every tap after the reset
        assert out["dec_known"] == (t >= reset_edge + 5), t
        assert out["snp_known"] == (t >= reset_edge + 6), t


def test_unknown_history_with_nonzero_tap():
    tile = TileModel(2)
    driver = Driver(tile)
    driver.edge(rst_n=0)
    driver.write(TAP_POS, 255)
    driver.write(TAP_WT, 5)
    driver.drain()

    # words that read history from before the first edge pass it on, 11 words later
    known = []
    for _ in range(60):
        tile.edge()
        known.append(tile.outputs()["dec_known"])
    assert not all(known[-20:])

    # a reset clears the weight, so the unknown history no longer matters
    tile.edge(rst_n=0)
    known = []
    for _ in range(20):
        tile.edge()
        known.append(tile.outputs()["dec_known"])
    assert all(known[5:])


# Register access

def settled_tile(taps=4):
    tile = TileModel(taps)
    for _ in range(4):
        tile.edge(rst_n=0)
    for _ in range(16):
        tile.edge()
    return tile


def test_write_then_read_timing():
    tile = settled_tile()
    tile.edge(req=1, we=1, addr=DFE, wdata=0x12345)
    assert tile.outputs()["ack"] == 0
    assert tile.read_register(DFE)[0] == 64 << 8

    tile.edge()
    out = tile.outputs()
    assert (out["ack"], out["rdata"]) == (1, 0)
    assert (tile.h1, tile.level) == (0x45 - 128, 0x23)

    tile.edge()
    assert tile.outputs()["ack"] == 0
    tile.edge(req=1, addr=DFE)
    tile.edge()
    out = tile.outputs()
    assert (out["ack"], out["rdata"]) == (1, 0x2345)
    tile.edge()
    assert (tile.outputs()["ack"], tile.outputs()["rdata"]) == (0, 0)


def test_read_returns_value_before_access_edge():
    tile = settled_tile()
    driver = Driver(tile)
    adc = pack_word([20, -20, 5, -7] * 8)
    driver.write(STEP, 0x7777)
    driver.write(ADAPT, 0xF)
    driver.drain(adc)
    for _ in range(100):
        tile.edge(req=1, addr=DFE, adc=adc)
        stood = tile.read_register(DFE)[0]
        tile.edge(adc=adc)
        assert tile.outputs()["rdata"] == stood
        if tile.read_register(DFE)[0] != stood:
            return
        tile.edge(adc=adc)
    pytest.fail("the level never moved at an access edge")


def test_requests_dropped_in_reset():
    tile = settled_tile()
    tile.edge(rst_n=0, req=1, we=1, addr=STEP, wdata=0x1111)
    tile.edge()
    assert tile.outputs()["ack"] == 0 and tile.step == 0

    tile.edge(req=1, we=1, addr=STEP, wdata=0x1111)
    tile.edge(rst_n=0)
    assert tile.outputs()["ack"] == 0 and tile.step == 0
    tile.edge()
    assert tile.outputs()["ack"] == 0


def test_register_map_edges():
    tile = settled_tile(taps=3)
    assert tile.read_register(INFO) == (3, True)
    assert tile.read_register(DFE) == (64 << 8, True)
    for addr, data in [(ADAPT, 0xFFFFFFFF), (STEP, 0xFFFFFFFF), (PHASE_CTRL, 0xFFFFFFFF),
                       (TAP_POS + 3, 7), (TAP_WT + 3, 7), (0x40, 7), (INFO, 9)]:
        tile.edge(req=1, we=1, addr=addr, wdata=data)
        tile.edge()
        tile.edge()
    assert tile.read_register(ADAPT)[0] == 0x47F
    assert tile.read_register(STEP)[0] == 0x7777
    assert tile.read_register(PHASE_CTRL)[0] == 0x3F0F77
    assert tile.read_register(TAP_POS + 3)[0] == 0
    assert tile.read_register(TAP_WT + 3)[0] == 0
    assert tile.read_register(0x40)[0] == 0
    assert tile.read_register(INFO)[0] == 3

    tile.edge(req=1, we=1, addr=PHASE, wdata=0x1A5)
    tile.edge()
    assert tile.read_register(PHASE)[0] == 0xA5 and tile.pi_a == 0xA5 << 16
    tile.edge()
    assert tile.outputs()["pi"] == 0xA5


# Writes against integrator updates

def adapting_tile():
    tile = settled_tile()
    driver = Driver(tile)
    channel = Channel(seed=11, reflections=[(150, 0.1)])
    driver.write(STEP, 0x7777)
    driver.write(PHASE_CTRL, phase_ctrl(7, 7, 3, -4))
    driver.write(ADAPT, 0x7FF)
    while driver.queue:
        driver.edge(channel.next_word())
    for _ in range(30):
        driver.edge(channel.next_word())
    return tile, channel


@pytest.mark.parametrize("addr, data", [(FFE, 0x0A05), (DFE, 0x1503), (TAP_WT + 2, 0x33),
                                        (PHASE, 0x80)])
def test_write_wins_over_update(addr, data):
    def state(tile):
        return {FFE: (tile.i_cpre, tile.i_cpost), DFE: (tile.i_h1, tile.i_level),
                TAP_WT + 2: tile.i_f[2], PHASE: (tile.pi_a, tile.pi_i)}[addr]

    tile, channel = adapting_tile()
    probe = copy.deepcopy(tile)
    request_adc = channel.next_word()
    access_adc = channel.next_word()

    tile.edge(req=1, we=1, addr=addr, wdata=data, adc=request_adc)
    tile.edge(adc=access_adc)
    probe.edge(adc=request_adc)
    before = state(probe)
    probe.edge(adc=access_adc)
    assert state(probe) != before

    written = {FFE: (5 << 12, 10 << 12), DFE: (3 << 11, 0x15 << 10),
               TAP_WT + 2: 0x33 << 11, PHASE: (0x80 << 16, 0)}[addr]
    assert state(tile) == written


def test_tap_pos_write_clears_weight():
    tile = settled_tile()
    driver = Driver(tile)
    driver.write(TAP_WT + 1, 0x15)
    driver.drain()
    assert tile.f[1] == 0x15

    tile.edge(req=1, we=1, addr=TAP_POS + 1, wdata=77)
    assert tile.f[1] == 0x15
    tile.edge()
    assert tile.f[1] == 0 and tile.i_f[1] == 0
    assert tile.read_register(TAP_POS + 1)[0] == 77
    assert tile.read_register(TAP_WT + 1)[0] == 0


# Adaptation on a channel with a reflection

def test_adaptation_converges():
    delay, gain = 200, 0.3
    channel = Channel(seed=5, amplitude=AMPLITUDE, reflections=[(delay, gain)], noise=0.6)
    tile = TileModel(4)
    driver = Driver(tile)
    words = channel.words(4000)
    for t in range(16):
        driver.edge(words[t], rst_n=0)
    driver.write(TAP_POS, delay - 96)
    driver.write(STEP, 0x2333)
    driver.write(ADAPT, 0xFF)
    errors = 0
    for t in range(16, 4000):
        out = driver.edge(words[t])
        assert out["dec_known"]
        if t >= 2000:
            errors += (out["dec"] ^ channel.symbols(t - 6)).bit_count()
    assert errors == 0

    # the placed tap carries the reflection, the others stay near zero
    expected = 2 * gain * AMPLITUDE
    assert abs(tile.f[0] - expected) <= 1.5
    assert all(abs(weight) <= 1 for weight in tile.f[1:])
    assert 20 <= tile.level <= 26


# Closed phase loop

DRIFT_PPM = 2.0
LOOP_CYCLES = 20000
LOCK_FROM = 10000


def closed_loop(gain):
    channel = Channel(seed=5, amplitude=AMPLITUDE, reflections=[(150, 0.12)], noise=0.6,
                      drift_ppm=DRIFT_PPM)
    tile = TileModel(4)
    driver = Driver(tile)
    driver.write(TAP_POS, 150 - 96)
    driver.write(STEP, 0x2333)
    driver.write(PHASE_CTRL, phase_ctrl(7, 3, gain, -4))
    driver.write(ADAPT, 0x7FF)
    phases = []
    taps = []
    errors = 0
    for t in range(LOOP_CYCLES):
        out = driver.edge(channel.next_word(), rst_n=0 if t < 16 else 1)
        if t >= 16:
            channel.set_phase_code(out["pi"])
        if t % 100 == 0:
            phases.append(channel.phase_at(t))
            taps.append(tile.c_pre)
        if t >= LOCK_FROM:
            errors += (out["dec"] ^ channel.symbols(t - 6)).bit_count()
    return {"phases": phases, "c_pre": taps, "errors": errors, "tile": tile}


def loop_figures(run):
    locked = run["phases"][LOCK_FROM // 100:]
    c_pre = run["c_pre"][LOCK_FROM // 100:]
    mean = sum(locked) / len(locked)
    settle = next((i for i in range(len(run["phases"]))
                   if all(abs(p - mean) <= 0.01 for p in run["phases"][i:])), None)
    return {
        "mean": mean,
        "settle": None if settle is None else 100 * settle,
        "spread": max(locked) - min(locked),
        "excursion": max(abs(p - run["phases"][20]) for p in run["phases"][20:]),
        "c_pre": (min(c_pre), max(c_pre)),
    }


def print_figures(capsys, gain, run, figures):
    with capsys.disabled():
        print(f"\nphase loop, kp 7, ki 3, cgain {gain}, c_target -4, drift {DRIFT_PPM} ppm,"
              f" words {LOCK_FROM} to {LOOP_CYCLES}: phase mean {figures['mean']:+.4f} UI,"
              f" peak to peak {figures['spread']:.4f} UI,"
              f" c_pre {figures['c_pre'][0]} to {figures['c_pre'][1]},"
              f" bit errors {run['errors']}, PI_I {run['tile'].pi_i};"
              f" within 0.01 UI of the mean from word {figures['settle']},"
              f" largest move from word 2000 {figures['excursion']:.3f} UI")


def test_phase_loop_holds_lock_point(capsys):
    run = closed_loop(gain=4)
    figures = loop_figures(run)
    print_figures(capsys, 4, run, figures)
    expected = -DRIFT_PPM * 1e-6 * 32 * (1 << 24) * 256
    assert figures["spread"] < 0.03
    assert abs(figures["mean"]) < 0.05
    assert run["errors"] == 0
    assert abs(run["tile"].pi_i - expected) < 0.1 * abs(expected)


def test_phase_loop_drifts_without_c_pre_term(capsys):
    run = closed_loop(gain=0)
    figures = loop_figures(run)
    print_figures(capsys, 0, run, figures)
    assert figures["excursion"] > 0.2


# Speed

def test_edge_speed(capsys):
    channel = Channel(seed=2, reflections=[(150, 0.12)])
    words = channel.words(3000)
    tile = TileModel(4)
    driver = Driver(tile)
    driver.write(TAP_POS, 54)
    driver.write(STEP, 0x2333)
    driver.write(ADAPT, 0x7FF)
    for t in range(1000):
        driver.edge(words[t], rst_n=0 if t < 16 else 1)
    start = time.perf_counter()
    for t in range(1000, 3000):
        tile.edge(adc=words[t])
    per_edge = (time.perf_counter() - start) / 2000
    with capsys.disabled():
        print(f"\nTileModel.edge: {per_edge * 1e6:.1f} us")
    assert per_edge < 100e-6


# Known flags against a tile that starts from random state

def scramble(tile, rng):
    taps = tile.float_taps
    tile.adapt = rng.getrandbits(11) & tile.adapt_mask
    tile.step = rng.getrandbits(15) & 0x7777
    tile.phase_ctrl = rng.getrandbits(22) & 0x3F0F77
    tile.i_cpre, tile.i_cpost, tile.i_h1, tile.i_level = (rng.randint(-1 << 17, (1 << 17) - 1)
                                                          for _ in range(4))
    tile.i_f = [rng.randint(-1 << 17, (1 << 17) - 1) for _ in range(taps)]
    tile.q = [rng.getrandbits(8) for _ in range(taps)]
    tile.pi_a = rng.getrandbits(24)
    tile.pi_i = rng.randint(-1 << 19, (1 << 19) - 1)
    tile.hist = rng.getrandbits(288)
    tile.pending = rng.choice([None, (rng.getrandbits(1), rng.choice([DFE, TAP_WT, FFE]),
                                      rng.getrandbits(32))])
    tile.dec, tile.snp, tile.pi_code = rng.getrandbits(32), rng.getrandbits(64), rng.getrandbits(8)
    tile.ack, tile.rdata = rng.getrandbits(1), rng.getrandbits(32)


@pytest.mark.parametrize("seed", range(6))
def test_known_outputs_ignore_start_state(seed):
    rng = random.Random(seed)
    channel = Channel(seed=seed)
    words = channel.words(400)
    clean = TileModel(4)
    scrambled = TileModel(4)
    scramble(scrambled, rng)
    reset_from = rng.randint(0, 40)
    reset_to = reset_from + rng.randint(1, 4)
    next_request = rng.randint(0, 60)
    known = 0
    for t, adc in enumerate(words):
        rst_n = 0 if reset_from <= t < reset_to else 1
        request = {}
        if t >= next_request:
            next_request = t + rng.randint(3, 8)
            addr = rng.choice([ADAPT, STEP, FFE, DFE, PHASE_CTRL, PHASE,
                               TAP_POS + rng.randrange(4), TAP_WT + rng.randrange(4)])
            data = rng.getrandbits(32)
            if addr in (TAP_WT, TAP_WT + 1, TAP_WT + 2, TAP_WT + 3, DFE):
                data &= 0xFF03
            request = dict(req=1, we=int(rng.random() < 0.7), addr=addr, wdata=data)
        clean.edge(rst_n=rst_n, adc=adc, **request)
        scrambled.edge(rst_n=rst_n, adc=adc, **request)
        want = clean.outputs()
        got = scrambled.outputs()
        for field, flag in [("dec", "dec_known"), ("snp", "snp_known"), ("pi", "pi_known")]:
            if want[flag]:
                assert got[field] == want[field], (t, field)
                known += 1
        if want["reg_known"]:
            assert got["ack"] == want["ack"], t
            if want["ack"]:
                assert got["rdata"] == want["rdata"], t
    assert known > 300
