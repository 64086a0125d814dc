"""Reference model tests"""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import dianthus_model as model  # noqa: E402
import scenes  # noqa: E402

WORKLOAD_TTILE = (256, 248, 224, 192, 160, 128, 100, 80, 64, 48, 36, 28, 20, 14, 8, 4, 0)
WORKLOAD_TROB = (256, 224, 176, 128, 88, 60, 40, 26, 16, 10, 6, 4, 2, 1, 1, 0, 0)


def ramp_window():
    y, x = np.mgrid[0:40, 0:40]
    return x + 3 * y


def textured_burst(noise=0.0):
    scene = scenes.Scene(5)
    return scenes.Burst(scene, [(0, 0), (2, -4), (-6, 2), (4, 4)], [noise] * 4, seed=3)


def beats(raw, length=model.WINDOW_BEATS):
    packed = model.window_beats(raw)
    return packed[:length] if length <= len(packed) else packed + packed[:length - len(packed)]


def enabled_model(config=None):
    dut = model.DianthusModel()
    dut.configure(config or model.Config())
    return dut


def send(dut, frame, last, tag, raw=None, length=model.WINDOW_BEATS):
    raw = ramp_window() if raw is None else raw
    return dut.window(model.window_tuser(frame, last, tag), beats(raw, length))


def tile_users(dut):
    return [tile.tuser for tile in dut.tiles]


# Rounding
@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3),
    (4, 1, 2),
    (383, 8, 1),
    (384, 8, 2),
    (410000, 12, 100),
    (-128, 8, 0),
    (-129, 8, -1),
    (-384, 8, -1),
    (-385, 8, -2),
    (-3, 1, -1),
])
def test_rhu(value, shift, expected):
    assert model.rhu(value, shift) == expected


# Tables
@pytest.mark.parametrize("x, expected", [
    (0, 256),
    (8, 256),
    (9, 255),
    (128, 248),
    (255, 240),
    (256, 240),
    (4095, 0),
])
def test_default_table(x, expected):
    assert int(model.table_lookup(model.default_nodes(), x)) == expected


@pytest.mark.parametrize("x, expected", [
    (100, 253),
    (255, 248),
    (256, 248),
    (3840, 4),
    (4064, 1),
    (4065, 0),
    (4095, 0),
])
def test_falling_table(x, expected):
    assert int(model.table_lookup(WORKLOAD_TTILE, x)) == expected


def test_half_step_on_falling_and_rising_segments():
    falling = (10, 9) + (0,) * 15
    rising = (0, 1) + (1,) * 15
    assert int(model.table_lookup(falling, 128)) == 10
    assert int(model.table_lookup(falling, 129)) == 9
    assert int(model.table_lookup(rising, 127)) == 0
    assert int(model.table_lookup(rising, 128)) == 1


def test_full_steps_follow_every_unit():
    nodes = tuple(256 if i % 2 else 0 for i in range(16)) + (64,)
    values = model.table_lookup(nodes, np.arange(4096))
    assert set(np.abs(np.diff(values[:3841])).tolist()) == {1}
    assert [int(values[x]) for x in (0, 255, 256, 257, 3840, 4095)] == [0, 255, 256, 255, 256, 65]


def test_weights():
    config = model.Config(noise_gain=0x019A, robust_gain=0x0C00, ttile=WORKLOAD_TTILE, trob=WORKLOAD_TROB)
    tile_weight = model.tile_weight(config, 1000)
    factor = int(model.robustness(config, 20))
    assert tile_weight == 253
    assert factor == 226
    assert int(model.pair_weight(tile_weight, factor)) == 223
    assert model.tile_weight(config, 1 << 19) == 0


# Matching
def test_tie_prefers_no_motion():
    sads = [9] * 25
    sads[3] = 4
    sads[12] = 4
    sads[20] = 4
    assert model.best_displacement(sads) == 12


def test_tie_without_no_motion_takes_lowest_index():
    sads = [9] * 25
    sads[20] = 4
    sads[7] = 4
    sads[3] = 5
    assert model.best_displacement(sads) == 7


def test_flat_window_matches_no_motion():
    flat = np.full((40, 40), 300)
    reference = model.luma(flat)[2:18, 2:18]
    sads = model.sad_all(reference, model.luma(flat))
    assert sads == [0] * 25
    assert model.best_displacement(sads) == 12


@pytest.mark.parametrize("dx, dy", [(-1, 2), (2, -2), (0, 1), (-2, 0)])
def test_known_shift_recovered(dx, dy):
    burst = textured_burst()
    dut = enabled_model()
    send(dut, 0, False, 0x0042, burst.window(0, 2, 1))
    judgement = send(dut, 1, True, 0x0042, burst.window(1, 2, 1, dx, dy))
    assert judgement.displacement == 5 * (dy + 2) + (dx + 2)
    assert judgement.sad_min == 0
    assert judgement.tile_weight == 256
    reference = enabled_model()
    send(reference, 0, True, 0x0042, burst.window(0, 2, 1))
    tile = dut.tiles[0]
    assert tile.tuser == 0x020042
    for mine, single in zip(tile.beats, reference.tiles[0].beats):
        for half in (0, 64):
            entry = (mine >> half) & ((1 << 39) - 1)
            single_entry = (single >> half) & ((1 << 39) - 1)
            assert entry & 0x1FFFFFF == 2 * (single_entry & 0x1FFFFFF)
            assert entry >> 25 == 1024


# Pairs and entries
def test_frame0_entries():
    dut = enabled_model()
    send(dut, 0, True, 0x1234)
    tile = dut.tiles[0]
    assert tile.tuser == 0x011234
    assert tile.beats[0] == 20480 | 512 << 25 | (21504 | 512 << 25) << 64
    assert tile.beats[1] == 24576 | 512 << 25 | (25600 | 512 << 25) << 64
    assert tile.beats[8] & 0x1FFFFFF == 23552


def test_largest_sum_and_total():
    saturated = np.full((40, 40), 1023)
    dut = enabled_model()
    for k in range(16):
        send(dut, k, k == 15, 0x00FF, saturated)
    entry = 16 * 2 * 256 * 2046 | 8192 << 25
    tile = dut.tiles[0]
    assert tile.tuser == 0x1000FF
    assert tile.beats[0] == entry | entry << 64
    assert set(tile.beats) == {entry | entry << 64}
    assert 16 * 2 * 256 * 2046 == 16_760_832


# Framing rules
def test_rule1_length_errors_are_dropped_and_do_not_close():
    dut = enabled_model()
    send(dut, 0, False, 0x0010)
    assert send(dut, 1, False, 0x0010, length=121).cause == "length"
    assert send(dut, 2, False, 0x0010, length=180).cause == "length"
    send(dut, 3, True, 0x0010)
    assert tile_users(dut) == [0x020010]
    assert dut.counters["length"] == 2


def test_rule2_frame0_closes_open_tile():
    dut = enabled_model()
    send(dut, 0, False, 0x0020)
    send(dut, 1, False, 0x0020)
    send(dut, 0, True, 0x0021)
    assert tile_users(dut) == [0x220020, 0x010021]
    assert dut.counters["incomplete"] == 1


def test_rule2_malformed_frame0_closes_and_opens_none():
    dut = enabled_model()
    send(dut, 0, False, 0x0030)
    send(dut, 1, False, 0x0030)
    judgement = send(dut, 0, False, 0x0031, length=61)
    assert judgement.cause == "length"
    assert judgement.closed_before
    assert tile_users(dut) == [0x220030]
    assert send(dut, 1, True, 0x0031).cause == "no_tile"
    assert dut.open_tile is None
    assert len(dut.tiles) == 1


def test_rule3_no_tile():
    dut = enabled_model()
    assert send(dut, 2, True, 0x0040).cause == "no_tile"
    assert dut.tiles == []
    assert dut.drop_count == 1


def test_rule4_stray_tag_with_last_flag_does_not_close():
    burst = textured_burst(noise=1.0)
    dut = enabled_model()
    for k in range(6):
        send(dut, k, False, 0x0007, burst.window(k % 4, 1, 1))
    stray = send(dut, 6, True, 0x0009, burst.window(1, 2, 1))
    assert stray.cause == "tag"
    assert not stray.closed_after
    assert dut.tiles == []
    for k in range(6, 16):
        send(dut, k, k == 15, 0x0007, burst.window(k % 4, 1, 1))
    assert tile_users(dut) == [0x100007]


def test_rule5_order():
    dut = enabled_model()
    send(dut, 0, False, 0x0050)
    send(dut, 3, False, 0x0050)
    assert send(dut, 3, False, 0x0050).cause == "order"
    assert send(dut, 2, False, 0x0050).cause == "order"
    send(dut, 4, True, 0x0050)
    assert tile_users(dut) == [0x030050]
    assert dut.counters["order"] == 2


def test_rule5_order_drop_with_last_flag_closes_incomplete():
    dut = enabled_model()
    send(dut, 0, False, 0x0051)
    send(dut, 5, False, 0x0051)
    assert send(dut, 5, True, 0x0051).cause == "order"
    assert tile_users(dut) == [0x220051]


def test_rule6_rejected_frame_is_not_counted_but_advances_order():
    config = model.Config(noise_gain=0x019A, robust_gain=0x0C00, ttile=WORKLOAD_TTILE, trob=WORKLOAD_TROB)
    burst = textured_burst(noise=1.0)
    dut = enabled_model(config)
    send(dut, 0, False, 0x0060, burst.window(0, 1, 2))
    rejected = send(dut, 1, False, 0x0060, scenes.unrelated_window(8))
    assert rejected.status == "rejected"
    assert rejected.tile_weight == 0
    assert send(dut, 1, False, 0x0060, burst.window(1, 1, 2)).cause == "order"
    send(dut, 2, True, 0x0060, burst.window(2, 1, 2))
    assert tile_users(dut) == [0x020060]
    assert dut.counters["rejected"] == 1


def test_rule7_rejected_last_frame_closes_complete():
    config = model.Config(noise_gain=0x019A, robust_gain=0x0C00, ttile=WORKLOAD_TTILE, trob=WORKLOAD_TROB)
    dut = enabled_model(config)
    send(dut, 0, False, 0x0070)
    send(dut, 1, True, 0x0070, scenes.unrelated_window(9))
    assert tile_users(dut) == [0x010070]


def test_rule7_last_frame_dropped_for_length_closes_incomplete():
    dut = enabled_model()
    send(dut, 0, False, 0x0080)
    send(dut, 1, False, 0x0080)
    assert send(dut, 2, True, 0x0080, length=151).cause == "length"
    assert tile_users(dut) == [0x220080]
    assert dut.open_tile is None


def test_rule7_one_frame_tile():
    dut = enabled_model()
    send(dut, 0, True, 0xBEEF)
    send(dut, 0, True, 0xBEF0)
    assert tile_users(dut) == [0x01BEEF, 0x01BEF0]


def test_disable_closes_open_tile():
    dut = enabled_model()
    send(dut, 0, False, 0x0090)
    send(dut, 1, False, 0x0090)
    dut.disable()
    dut.disable()
    assert tile_users(dut) == [0x220090]


def test_configure_closes_open_tile():
    dut = enabled_model()
    send(dut, 0, False, 0x0091)
    dut.configure(model.Config(noise_gain=0x0200))
    assert tile_users(dut) == [0x210091]
    assert dut.config.noise_gain == 0x0200


def test_clock_reset_loses_open_tile():
    dut = enabled_model(model.Config(noise_gain=0x0300))
    send(dut, 0, True, 0x00A0)
    send(dut, 0, False, 0x00A1)
    dut.clock_reset()
    assert isinstance(dut.outputs[-1], model.Epoch)
    assert dut.open_tile is None
    assert dut.config == model.Config()
    with pytest.raises(RuntimeError):
        send(dut, 0, True, 0x00A2)
    dut.configure(model.Config())
    send(dut, 1, True, 0x00A1)
    assert tile_users(dut) == [0x0100A0]
    assert dut.counters["no_tile"] == 1
