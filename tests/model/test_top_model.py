import random

import pytest

from rxeq.channel import Channel
from rxeq.tile import pack_word
from rxeq.top import (hops, touches_taps, S_ENERGY, S_PASS, S_READ, S_SCAN, S_THRESH,
                      BAD_LENGTH, BAD_OPCODE, BAD_TARGET, DONE, IN_RESET)
from top_driver import Driver, header, read, status, write

AMPLITUDE = 12.0
TAP_POS = 0x10
TAP_WT = 0x18
ADAPT = 0x00
STEP = 0x01
INFO = 0x06


def search_cfg(k, shift, ratio, scale):
    return k | (shift << 4) | (ratio << 8) | (scale << 16)


def lane_channel(lane, reflections, seed=5, clean=False):
    """ADC source with one lane on a channel and every other lane at zero."""
    if clean:
        channel = Channel(seed=seed, amplitude=AMPLITUDE, pre=0.0, post=(0.0,),
                          reflections=reflections, noise=0.6)
    else:
        channel = Channel(seed=seed, amplitude=AMPLITUDE, reflections=reflections, noise=0.6)
    words = []

    def adc(k):
        while len(words) <= k:
            words.extend(channel.words(256))
        return words[k] << (192 * lane)
    return adc


def started(**options):
    driver = Driver(**options)
    driver.run_mgmt(2)
    driver.reset()
    return driver


# Reset and known outputs

def test_outputs_unknown_until_reset():
    driver = Driver()
    driver.run_mgmt(3)
    out = driver.top.outputs_mgmt()
    assert not out["cfg_in_ready_known"] and not out["cfg_out_valid_known"]
    assert driver.top.outputs_dsp()["dec_known"] == 0
    driver.reset()
    out = driver.top.outputs_mgmt()
    assert out["cfg_in_ready_known"] and out["cfg_in_ready"] == 1
    assert out["cfg_out_valid_known"] and out["cfg_out_valid"] == 0
    driver.run_dsp(20)
    assert driver.top.outputs_dsp()["dec_known"] == 0xFFFF
    assert driver.top.outputs_dsp()["pi_known"] == 0xFFFF


def test_ready_low_in_reset_and_first_cycle_after():
    driver = started()
    driver.rst_n = 0
    lows = []
    for _ in range(4):
        driver.run_mgmt(1)
        lows.append(driver.top.outputs_mgmt()["cfg_in_ready"])
    assert lows[-2:] == [0, 0]
    driver.rst_n = 1
    # header waiting from the first cycle after release
    driver.send(read(0, INFO, 1))
    cycles = 0
    while driver.stream_in:
        driver.run_mgmt(1)
        cycles += 1
    assert cycles == 4
    response = driver.wait_response(0)
    assert status(response) == DONE and response[1] == 4


# Packets and statuses

def test_write_read_each_target():
    driver = started()
    assert driver.transact(write(3, TAP_POS, [5, 6])) == [header(1, 3, TAP_POS, 2)]
    assert driver.transact(read(3, TAP_POS, 4)) == [header(2, 3, TAP_POS, 4), 5, 6, 0, 0]
    assert driver.transact(write(16, 1, [0xFFFFFFFF])) == [header(1, 16, 1, 1)]
    assert driver.transact(read(16, 0, 4)) == [header(2, 16, 0, 4), 0, 0xFFFFFF, 0, 0]
    assert driver.transact(write(17, 1, [0x12345])) == [header(1, 17, 1, 1)]
    assert driver.transact(read(17, 0xFF, 3)) == [header(2, 17, 0xFF, 3), 0, 0, 0x2345]
    assert driver.transact(read(12, INFO, 1)) == [header(2, 12, INFO, 1), 4]


@pytest.mark.parametrize("words,last_index,expected", [
    ([0x00031001, 7], None, BAD_OPCODE),
    ([0xF0120001], None, BAD_OPCODE),
    ([0x30FF0001, 1, 2], None, BAD_OPCODE),
    ([0x10120001, 1], None, BAD_TARGET),
    ([0x201F0000], None, BAD_TARGET),
    ([0x20030000], None, BAD_LENGTH),
    ([0x20030011], None, BAD_LENGTH),
    ([0x10030000, 1], None, BAD_LENGTH),
    ([0x20031001, 9, 9], None, BAD_LENGTH),
    ([0x10031002], None, BAD_LENGTH),
])
def test_header_statuses(words, last_index, expected):
    driver = started()
    response = driver.transact(words, last_index)
    assert len(response) == 1
    assert status(response) == expected
    assert response[0] & 0xF0FFFFFF == words[0] & 0xF01FFFFF
    # the stream is back in step for the next packet
    assert driver.transact(read(17, 0, 1)) == [header(2, 17, 0, 1), 0]


def test_write_short_and_long_packets():
    driver = started()
    # cfg_in_last on the second of four words: both written, bad length
    response = driver.transact(write(2, TAP_POS, [11, 12, 13, 14])[:3])
    assert status(response) == BAD_LENGTH
    assert driver.transact(read(2, TAP_POS, 4))[1:] == [11, 12, 0, 0]
    # two words too many: all count words written, the rest dropped
    response = driver.transact(write(2, TAP_POS, [21, 22]) + [23, 24])
    assert status(response) == BAD_LENGTH
    assert driver.transact(read(2, TAP_POS, 4))[1:] == [21, 22, 0, 0]
    # management registers behave alike
    response = driver.transact(write(17, 0, [0, 0x0004]) + [0x0008])
    assert status(response) == BAD_LENGTH
    assert driver.transact(read(17, 0, 2))[1:] == [0, 4]


def test_target_in_reset():
    driver = started()
    driver.transact(write(17, 1, [1 << 5]))
    assert status(driver.transact(read(5, INFO, 1))) == IN_RESET
    assert status(driver.transact(write(5, TAP_POS, [1]))) == IN_RESET
    assert status(driver.transact(read(4, INFO, 1))) == DONE
    # length errors come before the reset
    assert status(driver.transact(write(5, TAP_POS, [1, 2])[:2])) == BAD_LENGTH
    driver.transact(write(17, 0, [1]))
    for target in (0, 9, 16):
        assert status(driver.transact(read(target, 0, 1))) == IN_RESET
    assert driver.transact(read(17, 0, 2)) == [header(2, 17, 0, 2), 1, 1 << 5]
    driver.transact(write(17, 0, [0, 0]))
    # a cleared bit has reached the station before the next access
    assert driver.transact(read(5, INFO, 1)) == [header(2, 5, INFO, 1), 4]


def test_ready_and_response_timing():
    driver = started()
    top = driver.top
    driver.send(write(0, TAP_POS, [1, 2]))
    driver.run_until(lambda: top.req == 1)
    assert top.outputs_mgmt()["cfg_in_ready"] == 0
    driver.run_until(lambda: top.outputs_mgmt()["cfg_in_ready"] == 1)
    # the response waits for cfg_out_ready
    driver.out_ready = 0
    driver.run_until(lambda: top.outputs_mgmt()["cfg_out_valid"] == 1)
    driver.run_mgmt(10)
    assert top.outputs_mgmt()["cfg_out_valid"] == 1
    assert top.outputs_mgmt()["cfg_in_ready"] == 0
    driver.out_ready = 1
    assert status(driver.wait_response(0)) == DONE


def test_touches_taps():
    assert touches_taps(0x10, 1) and touches_taps(0x1F, 1)
    assert touches_taps(0x0F, 2) and not touches_taps(0x0F, 1)
    assert not touches_taps(0x20, 16) and touches_taps(0xF8, 16) is False
    assert touches_taps(0x05, 12)


# Bus and snoop latency

def test_bus_latency_each_lane():
    driver = started()
    top = driver.top
    for lane in range(16):
        driver.send(read(lane, INFO, 1))
        driver.run_until(lambda: top.busy == 1)
        grant = driver.dsp_count
        driver.run_until(lambda: top.stations[lane].tile_req == 1)
        assert driver.dsp_count - grant == hops(lane)
        driver.run_until(lambda: top.resp_bridge == 1)
        assert driver.dsp_count - grant == 2 * hops(lane) + 3
        driver.wait_response(lane)


def test_snoop_latency_each_lane():
    driver = started()
    top = driver.top
    driver.transact(write(16, 0, [1 | (0xFFFF << 16)]))
    for lane in range(16):
        driver.run_until(lambda: top.e_lane == lane and top.select_valid == 1)
        driver.run_dsp(25)
        tile = top.tiles[lane]
        marks = {}
        for _ in range(6):
            marks[driver.dsp_count] = tile.snp
            driver.run_dsp(1)
            for edge, word in marks.items():
                if driver.dsp_count - edge == hops(lane) + 1:
                    assert top.snoop_in == word


# Search

def test_sweep_moves_tap_onto_reflection():
    lane = 3
    driver = started(adc=lane_channel(lane, [(200, 0.3)]))
    driver.transact(write(lane, STEP, [0x2333]))
    driver.transact(write(lane, ADAPT, [0x0F]))
    driver.run_dsp(1500)
    driver.transact(write(16, 1, [search_cfg(6, 2, 64, 16)]))
    driver.transact(write(16, 0, [1 | (1 << (16 + lane))]))
    driver.run_until(lambda: driver.top.sweeps == 1)
    assert driver.transact(read(lane, TAP_POS, 4))[1:] == [200 - 96, 0, 0, 0]
    search_status = driver.transact(read(16, 2, 1))[1]
    assert (search_status >> 4) & 0xF == lane
    assert (search_status >> 8) & 0xFF == 1 and (search_status >> 16) & 0xFF == 1


FIVE = [(130, 0.20), (180, 0.17), (240, 0.14), (290, 0.11), (330, 0.05)]


def five_reflections(scale):
    lane = 8
    driver = started(adc=lane_channel(lane, FIVE, seed=7, clean=True))
    placed = [delay - 96 for delay, _ in FIVE[:4]]
    driver.transact(write(lane, TAP_POS, placed))
    driver.transact(write(lane, STEP, [0x2333]))
    driver.transact(write(lane, ADAPT, [0xFF]))
    driver.run_dsp(3000)
    weights = driver.transact(read(lane, TAP_WT, 4))[1:]
    assert weights[0] >= weights[1] >= weights[2] >= weights[3] >= 2
    driver.transact(write(16, 1, [search_cfg(6, 5, 32, scale)]))
    driver.transact(write(16, 0, [1 | (1 << (16 + lane))]))
    driver.run_until(lambda: driver.top.sweeps == 1)
    kept = driver.top.kept
    positions = driver.transact(read(lane, TAP_POS, 4))[1:]
    return placed, driver.top.weight, kept, positions


def test_scale_test_keeps_cancelling_taps():
    placed, _, kept, positions = five_reflections(scale=1)
    # the fifth reflection is the strongest candidate, yet no tap moves
    assert kept[0][2] == FIVE[4][0] - 96
    assert positions == placed


def test_larger_scale_moves_weakest_tap():
    placed, weights, _, positions = five_reflections(scale=8)
    weakest = min(range(4), key=lambda k: (abs(weights[k]), k))
    expected = list(placed)
    expected[weakest] = FIVE[4][0] - 96
    assert positions == expected


# Lane lock

def lock_setup(lane=3):
    driver = started(adc=lane_channel(lane, [(200, 0.3)]))
    driver.transact(write(lane, STEP, [0x2333]))
    driver.transact(write(lane, ADAPT, [0x0F]))
    driver.run_dsp(800)
    driver.transact(write(16, 1, [search_cfg(2, 0, 255, 16)]))
    driver.transact(write(16, 0, [1 | (1 << (16 + lane))]))
    return driver, lane


def test_lock_packet_before_waiting_update():
    driver, lane = lock_setup()
    top = driver.top
    driver.run_until(lambda: top.e_state == S_ENERGY and top.pass_index == 7)
    # first word now, second after the update has begun to wait
    driver.send(write(lane, TAP_POS, [200 - 96, 7])[:2], last_index=-1)
    driver.run_until(lambda: top.sw_lock == 1)
    driver.run_until(lambda: top.e_state == S_READ)
    driver.run_dsp(200)
    assert top.eng_lock == 0 and top.s_valid == 1
    driver.send([7])
    driver.wait_response(len(driver.responses))
    driver.run_until(lambda: top.sweeps == 1)
    # the update read the packet's values: tap 0 sits on the reflection and stays
    assert top.pos == [200 - 96, 7, 0, 0]
    assert top.moves == 0


def test_lock_tap_write_waits_for_update():
    driver, lane = lock_setup()
    top = driver.top
    driver.run_until(lambda: top.eng_lock == 1)
    driver.send(write(lane, TAP_WT, [0x11]))
    driver.run_until(lambda: top.bvalid == 1)
    driver.run_until(lambda: top.bvalid == 0)
    assert top.eng_lock == 0 and top.sweeps == 1
    driver.wait_response(len(driver.responses))
    assert driver.transact(read(lane, TAP_POS, 1))[1] == 200 - 96
    assert driver.transact(read(lane, TAP_WT, 1))[1] == 0x11


def test_lock_tap_read_returns_moved_set():
    driver, lane = lock_setup()
    top = driver.top
    driver.run_until(lambda: top.eng_lock == 1)
    driver.send(read(lane, TAP_POS, 4))
    driver.run_until(lambda: top.bvalid == 1)
    driver.run_until(lambda: top.bvalid == 0)
    assert top.eng_lock == 0 and top.sweeps == 1
    response = driver.wait_response(len(driver.responses))
    assert response[1:] == top.tiles[lane].q
    assert response[1] == 200 - 96


def test_lock_leaves_other_registers_free():
    driver, lane = lock_setup()
    top = driver.top
    driver.run_until(lambda: top.eng_lock == 1)
    driver.send(write(lane, STEP, [0x1111]))
    driver.run_until(lambda: top.bvalid == 1)
    driver.run_until(lambda: top.bvalid == 0)
    assert top.eng_lock == 1
    driver.wait_response(len(driver.responses))
    assert driver.transact(read(lane, STEP, 1))[1] == 0x1111


def test_two_packets_in_stream_order():
    driver = started()
    driver.send(write(6, TAP_POS + 1, [0x33]))
    driver.send(read(6, TAP_POS + 1, 1))
    driver.send(write(6, TAP_POS + 1, [0x44]))
    assert driver.wait_response(1)[1] == 0x33
    driver.wait_response(2)
    assert driver.transact(read(6, TAP_POS + 1, 1))[1] == 0x44


# Soft resets

def test_dsp_soft_reset():
    driver = started()
    top = driver.top
    driver.transact(write(9, TAP_POS, [0x55]))
    driver.transact(write(16, 1, [0x123456]))
    driver.transact(write(17, 1, [0x8000]))
    driver.transact(write(17, 0, [1]))
    driver.run_dsp(20)
    assert all(station.tile_rst_n == 0 for station in top.stations)
    driver.transact(write(17, 0, [0]))
    assert driver.transact(read(9, TAP_POS, 1))[1] == 0
    assert driver.transact(read(16, 1, 1))[1] == 0
    # the management domain went on
    assert driver.transact(read(17, 1, 1))[1] == 0x8000


def test_lane_soft_reset_clears_one_tile():
    driver = started()
    driver.transact(write(2, TAP_POS, [0x21]))
    driver.transact(write(3, TAP_POS, [0x31]))
    driver.transact(write(17, 1, [1 << 2]))
    driver.transact(write(17, 1, [0]))
    assert driver.transact(read(2, TAP_POS, 1))[1] == 0
    assert driver.transact(read(3, TAP_POS, 1))[1] == 0x31


def test_engine_skips_lane_in_reset():
    driver = started()
    top = driver.top
    driver.transact(write(17, 1, [1 << 4]))
    driver.transact(write(16, 1, [search_cfg(0, 0, 255, 0)]))
    driver.transact(write(16, 0, [1 | (1 << 20) | (1 << 22)]))
    lanes = set()
    for _ in range(3):
        driver.run_until(lambda: top.e_state != S_SCAN)
        lanes.add(top.e_lane)
        driver.run_until(lambda: top.e_state == S_SCAN)
    assert lanes == {6}


def test_lane_reset_drops_sweep_in_pass():
    driver = started()
    top = driver.top
    driver.transact(write(16, 1, [search_cfg(3, 0, 255, 0)]))
    driver.transact(write(16, 0, [1 | (1 << 21)]))
    driver.run_until(lambda: top.pass_index == 2)
    driver.transact(write(17, 1, [1 << 5]))
    assert top.e_state == S_SCAN and top.sweeps == 0 and top.next_lane != 5
    driver.transact(write(17, 1, [0]))
    driver.run_until(lambda: top.sweeps == 1)


def test_lane_reset_drops_update_without_writes():
    driver, lane = lock_setup()
    top = driver.top
    driver.run_until(lambda: top.e_state == S_READ)
    driver.transact(write(17, 1, [1 << lane]))
    assert top.sweeps == 0 and top.moves == 0 and top.eng_lock == 0
    driver.transact(write(16, 0, [0]))
    driver.transact(write(17, 1, [0]))
    assert driver.transact(read(lane, TAP_POS, 4))[1:] == [0, 0, 0, 0]


# Sweeps dropped with energies in the squarer

STEADY = pack_word([20] * 32)
DROP_CFG = search_cfg(0, 0, 0, 255)


def drop_adc(seed=11):
    """Lane 3 at +20 in every sample, lane 4 on random samples."""
    rng = random.Random(seed)
    words = []

    def adc(k):
        while len(words) <= k:
            words.append(rng.getrandbits(192))
        return (STEADY << (192 * 3)) | (words[k] << (192 * 4))
    return adc


def step_to(driver, condition):
    """Step until condition() holds; the engine state before that edge and the edge's index."""
    top = driver.top
    while True:
        before = (top.e_state, top.count_q, top.pass_index)
        driver.step()
        if condition():
            return before, driver.dsp_count - 1


def drop_run(taps, first_cfg, gated, send_at=None):
    """Lane 3's sweep under first_cfg, dropped by a lane reset sent at clk_mgmt cycle send_at or,
    by default, during pass 3's energies. Then lane 4's sweep under DROP_CFG, selected at once or,
    with gated, once the search is enabled again."""
    driver = started(float_taps=taps, adc=drop_adc())
    top = driver.top
    rng = random.Random(taps)
    for lane in (3, 4):
        driver.transact(write(lane, TAP_POS, [rng.randrange(256) for _ in range(taps)]))
        driver.transact(write(lane, TAP_WT, [rng.randint(-40, 40) & 0x7F for _ in range(taps)]))
    driver.transact(write(16, 1, [first_cfg]))
    answer = len(driver.responses)
    driver.send(write(16, 0, [0x00180001]))
    _, select = step_to(driver, lambda: top.e_state != S_SCAN)
    assert top.e_lane == 3
    driver.wait_response(answer)

    # lane 4's sweep takes SEARCH_CFG at its selection
    driver.transact(write(16, 1, [DROP_CFG]))
    if gated:
        driver.transact(write(16, 0, [0x00180000]))
    if send_at is None:
        driver.run_until(lambda: top.e_state == S_ENERGY and top.pass_index == 3
                         and top.count_q >= 14)
        send_at = driver.mgmt_count
    else:
        driver.run_until(lambda: driver.mgmt_count >= send_at)
    answer = len(driver.responses)
    driver.send(write(17, 1, [1 << 3]))
    before, drop = step_to(driver, lambda: top.e_state == S_SCAN)
    result = {"send_at": send_at, "drop": drop - select, "before": before,
              "in_flight": (top.v1, top.v2)}

    if gated:
        driver.wait_response(answer)
        driver.transact(write(17, 1, [0]))
        frozen = list(top.hist)
        driver.run_dsp(100)
        assert top.e_state == S_SCAN and top.hist == frozen
        answer = len(driver.responses)
        driver.send(write(16, 0, [0x00180001]))
    _, selected = step_to(driver, lambda: top.e_state != S_SCAN)
    assert top.e_lane == 4
    result["selected"] = selected - drop
    driver.wait_response(answer)
    if not gated:
        driver.transact(write(17, 1, [0]))

    step_to(driver, lambda: top.e_state == S_PASS)
    result["fill_end"] = (top.total, list(top.kept))
    step_to(driver, lambda: top.e_state == S_ENERGY and top.count_q == 2)
    result["accumulators"] = list(top.acc)
    step_to(driver, lambda: top.e_state == S_THRESH)
    result["threshold"] = (top.total, list(top.kept))
    driver.run_until(lambda: top.sweeps == 1)
    result["positions"] = driver.transact(read(4, TAP_POS, taps))[1:]
    result["weights"] = driver.transact(read(4, TAP_WT, taps))[1:]
    return result


@pytest.mark.parametrize("gated", [False, True], ids=["next_lane_at_once", "clock_gated"])
@pytest.mark.parametrize("taps", [2, 6])
def test_drop_in_energy_stage_leaves_next_sweep_clean(taps, gated):
    dropped = drop_run(taps, DROP_CFG, gated)
    # Drop lane 3's sweep at the same edge with k = 3 instead, which puts that edge in
    # the correlation cycles of pass 2. No energy is in flight there, so lane 4's sweep
    # is a sweep without the dropped one.
    reference = drop_run(taps, search_cfg(3, 0, 0, 255), gated, send_at=dropped["send_at"])

    state, count, index = dropped["before"]
    assert state == S_ENERGY and index == 3 and 3 <= count <= 33
    assert reference["before"][0] == S_PASS and reference["in_flight"] == (1, 1)
    assert dropped["drop"] == reference["drop"]
    assert dropped["selected"] == reference["selected"]
    if not gated:
        assert dropped["selected"] == 1

    # nothing of lane 3's sweep reaches lane 4's
    assert dropped["fill_end"] == (0, [(0, 0, 0)] * taps)
    assert reference["fill_end"] == (0, [(0, 0, 0)] * taps)
    assert dropped["accumulators"] == reference["accumulators"]
    assert dropped["threshold"] == reference["threshold"]
    assert dropped["positions"] == reference["positions"]
    assert dropped["weights"] == reference["weights"]


@pytest.mark.parametrize("offset", range(0, 44, 4))
def test_minimum_rst_n_in_transfer(offset):
    """rst_n low for four clk_mgmt cycles at each point of a lane 0 read."""
    driver = started(mgmt_phase=1 + 397 * offset)
    top = driver.top
    driver.send(read(0, INFO, 1))
    driver.run_until(lambda: top.req == 1)
    driver.run_dsp(offset)
    driver.rst_n = 0
    driver.run_mgmt(4)
    driver.rst_n = 1
    driver.stream_in.clear()
    driver.current = []
    driver.run_mgmt(3)
    assert top.mgmt_known and top.dsp_known
    assert top.req == 0 and top.ack == 0 and top.bstate == 0 and top.busy == 0
    count = len(driver.responses)
    assert driver.transact(read(0, INFO, 1)) == [header(2, 0, INFO, 1), 4]
    assert len(driver.responses) == count + 1
