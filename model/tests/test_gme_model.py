import numpy as np
import pytest

import gme_model as gm


def constant_channel(real, imag):
    return (np.full((gm.ANTENNAS, gm.LAYERS), real, dtype=np.int64),
            np.full((gm.ANTENNAS, gm.LAYERS), imag, dtype=np.int64))


def constant_samples(real, imag):
    return np.full(gm.ANTENNAS, real, dtype=np.int64), np.full(gm.ANTENNAS, imag, dtype=np.int64)


def random_channel(rng):
    return (rng.integers(-128, 128, (gm.ANTENNAS, gm.LAYERS)), rng.integers(-128, 128, (gm.ANTENNAS, gm.LAYERS)))


def random_samples(rng):
    return rng.integers(-128, 128, gm.ANTENNAS), rng.integers(-128, 128, gm.ANTENNAS)


# arithmetic

@pytest.mark.parametrize("value, expected", [(-128, 2_097_152), (127, 2_064_512)])
def test_full_scale_operands(value, expected):
    h = constant_channel(value, value)
    y = constant_samples(value, value)
    assert gm.matched_filter(*h, *y) == [(expected, 0)] * 8
    assert all(entry[2:] == (expected, 0) for entry in gm.gram(*h))


def test_largest_magnitudes_fit_24_bits():
    # conj(-128 - 128j) (127 + 127j) = -32512, conj(-128 - 128j) (127 - 128j) = 128 + 32640j
    h = constant_channel(-128, -128)
    assert gm.matched_filter(*h, *constant_samples(127, 127)) == [(-2_080_768, 0)] * 8
    assert gm.matched_filter(*h, *constant_samples(127, -128)) == [(8_192, 2_088_960)] * 8
    word = gm.mf_word(0, -2_080_768, 2_088_960, 30)
    fields = gm.decode_mf_word(word)
    assert (fields["real"], fields["imag"], fields["exponent"], fields["spare"]) == (-2_080_768, 2_088_960, 30, 0)


def test_single_antenna_by_hand():
    h_real, h_imag = constant_channel(0, 0)
    y_real, y_imag = constant_samples(0, 0)
    h_real[5, 2], h_imag[5, 2] = 3, -4
    h_real[5, 6], h_imag[5, 6] = -7, 2
    y_real[5], y_imag[5] = 5, 6
    z = gm.matched_filter(h_real, h_imag, y_real, y_imag)
    # (3 + 4j)(5 + 6j) = -9 + 38j, (-7 - 2j)(5 + 6j) = -23 - 52j
    assert z[2] == (-9, 38)
    assert z[6] == (-23, -52)
    assert all(z[l] == (0, 0) for l in (0, 1, 3, 4, 5, 7))
    g = {(i, j): (real, imag) for i, j, real, imag in gm.gram(h_real, h_imag)}
    # (3 + 4j)(-7 + 2j) = -29 - 22j
    assert g[(2, 6)] == (-29, -22)
    assert g[(2, 2)] == (25, 0)
    assert g[(6, 6)] == (53, 0)


def test_masked_antenna_leaves_both_results():
    rng = np.random.default_rng(3)
    h_real, h_imag = random_channel(rng)
    y_real, y_imag = random_samples(rng)
    excluded = (1 << 9) | (1 << 63)
    zeroed = h_real.copy(), h_imag.copy()
    for antenna in (9, 63):
        zeroed[0][antenna] = 0
        zeroed[1][antenna] = 0
    assert gm.matched_filter(h_real, h_imag, y_real, y_imag, excluded) == gm.matched_filter(*zeroed, y_real, y_imag)
    assert gm.gram(h_real, h_imag, excluded) == gm.gram(*zeroed)


def test_all_antennas_masked():
    rng = np.random.default_rng(4)
    h = random_channel(rng)
    assert gm.matched_filter(*h, *random_samples(rng), (1 << 64) - 1) == [(0, 0)] * 8


# beat formats

def test_gram_word_fields():
    word = gm.gram_word(3, 7, -1, 5, 31)
    assert word == 0xFFFFFF | (5 << 24) | (3 << 48) | (7 << 51) | (31 << 54)
    assert gm.decode_gram_word(word) == {"real": -1, "imag": 5, "i": 3, "j": 7, "exponent": 31, "spare": 0}


def test_response_word_fields():
    assert gm.response_word(0x474D4501, 0xA5, 0, 0, 0) == 0x00_00_00A5_474D4501
    assert gm.response_word(0, 0x11, 5, 1, gm.STATUS_ADDRESS) == (0x11 << 32) | (5 << 40) | (1 << 44) | (2 << 45)


def test_entry_order():
    assert gm.GRAM_ENTRIES[0] == (0, 0)
    assert gm.GRAM_ENTRIES[7] == (0, 7)
    assert gm.GRAM_ENTRIES[8] == (1, 1)
    assert gm.GRAM_ENTRIES[35] == (7, 7)
    assert len(gm.GRAM_ENTRIES) == 36


# tile schedule

@pytest.mark.parametrize("lanes, re_cycles, rb_cycles_144", [(8, 8, 1188), (7, 10, 1512), (6, 11, 1656)])
def test_cycles(lanes, re_cycles, rb_cycles_144):
    assert gm.re_cycles(lanes) == re_cycles
    assert gm.rb_cycles(lanes, 144) == rb_cycles_144
    assert len(gm.mf_schedule(lanes)) == re_cycles
    assert len(gm.gram_schedule(lanes)) == 36 * gm.gram_entry_cycles(lanes)


def test_cycles_per_rb_formulas():
    for res in (0, 1, 12, 144):
        assert gm.rb_cycles(8, res) == 8 * res + 36
        assert gm.rb_cycles(7, res) == 10 * res + 72
        assert gm.rb_cycles(6, res) == 11 * res + 72
    assert round(144 / gm.rb_cycles(6, 144) * 1000) == 87


def test_six_lane_order_is_layer_major():
    schedule = gm.mf_schedule(6)
    assert schedule[0] == [(0, a) for a in range(6)]
    assert schedule[1] == [(0, 6), (0, 7), (1, 0), (1, 1), (1, 2), (1, 3)]
    assert schedule[-1] == [(7, 4), (7, 5), (7, 6), (7, 7)]
    # no cycle needs more than two layer rows
    assert max(len({layer for layer, _ in cycle}) for cycle in schedule) == 2


def test_seven_lane_order():
    schedule = gm.mf_schedule(7)
    assert schedule[1] == [(0, 7)] + [(1, a) for a in range(6)]
    assert [len(cycle) for cycle in schedule] == [7] * 9 + [1]
    assert sorted(p for cycle in schedule for p in cycle) == [(l, a) for l in range(8) for a in range(8)]


def test_gram_steps_below_eight_lanes():
    steps = gm.gram_schedule(6)
    assert steps[0] == (0, 0, [0, 1, 2, 3, 4, 5])
    assert steps[1] == (0, 0, [6, 7])
    assert steps[-1] == (7, 7, [6, 7])


@pytest.mark.parametrize("seed", [0, 1, 2])
def test_lane_schedules_agree(seed):
    rng = np.random.default_rng(seed)
    h = random_channel(rng)
    y = random_samples(rng)
    excluded = int(rng.integers(0, 1 << 62))
    reference_z = gm.matched_filter(*h, *y, excluded)
    reference_g = gm.gram(*h, excluded)
    for lanes in (6, 7, 8):
        assert gm.chained_matched_filter(*h, *y, excluded, lanes) == reference_z
        assert gm.chained_gram(*h, excluded, lanes) == reference_g


def test_lane_schedules_at_full_scale():
    h = constant_channel(-128, -128)
    y = constant_samples(-128, -128)
    for lanes in (6, 7, 8):
        assert gm.chained_matched_filter(*h, *y, 0, lanes) == [(2_097_152, 0)] * 8


def test_tile_sum_fits_20_bits():
    h_real, h_imag = constant_channel(-128, -128)
    part = slice(0, 8)
    z = gm.tile_matched_filter(h_real[part], h_imag[part], h_real[part, 0], h_imag[part, 0], 0)
    assert z[0] == (262_144, 0)
    assert -(1 << 19) <= 262_144 - 1 < (1 << 19)


@pytest.mark.parametrize("lanes, steps", [(8, [0, 1, 2, 3, 4, 5, 6, 7]), (7, [1, 2, 3, 4, 5, 6, 7, 9]),
                                          (6, [1, 2, 3, 5, 6, 7, 9, 10])])
def test_layer_done_steps(lanes, steps):
    assert gm.layer_done_steps(lanes) == steps
    schedule = gm.mf_schedule(lanes)
    for layer, step in enumerate(steps):
        assert (layer, 7) in schedule[step]
    assert len(set(steps)) == 8


def test_tile_job_edges():
    edges = gm.tile_job_edges(100, gram_job=False)
    assert edges[0] == (0, 0, 105, 106)
    assert edges[7] == (7, 7, 112, 113)
    assert gm.next_job_edge(100, False) == 108
    assert len(gm.tile_job_edges(0, gram_job=True)) == 36
    assert gm.next_job_edge(100, True) == 136


def test_tile_job_edges_below_eight_lanes():
    assert gm.tile_job_edges(0, False, 6)[7] == (7, 10, 16, 17)
    assert gm.tile_job_edges(0, True, 7)[35] == (35, 71, 77, 78)
    assert gm.next_job_edge(0, False, 6) == 11
    assert gm.next_job_edge(0, False, 7) == 10
    assert gm.next_job_edge(0, True, 6) == 72


# streams

def make_group(rng, rbs, slot_start=False, parity=0, exponents=None):
    channels = [random_channel(rng) for _ in range(rbs)]
    exponents = exponents or [int(e) for e in rng.integers(0, 16, rbs)]
    rb_list = [(hr, hi, e) for (hr, hi), e in zip(channels, exponents)]
    return rb_list, gm.estimate_group_beats(rb_list, slot_start, parity)


def make_rb(rng, res, exponent, **flags):
    ys = [random_samples(rng) for _ in range(res)]
    return ys, gm.sample_rb_beats(ys, exponent, **flags)


def feed(engine, beats, stream):
    for tdata, tuser, tlast in beats:
        getattr(engine, stream)(tdata, tuser, tlast)


def responses(engine):
    return [gm.decode_response(word) for tuser, tlast, word, flags in engine.mf if tuser]


def test_estimate_group_layout():
    rng = np.random.default_rng(5)
    rbs, beats = make_group(rng, 3, slot_start=True, parity=1)
    assert len(beats) == 384
    assert [beat[2] for beat in beats].count(1) == 1 and beats[-1][2] == 1
    assert beats[0][1] == rbs[0][2] | (2 << 4) | (1 << 6) | (1 << 7)
    # beat 2(a n + r) + h holds layer 4h + m of antenna a and RB r
    tdata = beats[2 * (10 * 3 + 2) + 1][0]
    hr, hi, _ = rbs[2]
    assert gm.unpack_lanes(tdata, 4)[3] == (hr[10, 7], hi[10, 7])


def test_one_group_results_and_exponents():
    rng = np.random.default_rng(6)
    engine = gm.Engine()
    rbs, est = make_group(rng, 2, slot_start=True, exponents=[3, 15])
    feed(engine, est, "est_beat")
    ys, rb0 = make_rb(rng, 2, 9, slot_start=True)
    ys1, rb1 = make_rb(rng, 1, 15)
    feed(engine, rb0 + rb1, "sample_beat")
    assert len(engine.mf) == 24 and len(engine.gram) == 72
    first = gm.decode_mf_word(engine.mf[8][2])
    z = gm.matched_filter(rbs[0][0], rbs[0][1], *ys[1])
    assert (first["real"], first["imag"], first["layer"], first["exponent"]) == (*z[0], 0, 12)
    last = gm.decode_mf_word(engine.mf[23][2])
    assert last["exponent"] == 30 and engine.mf[23][1] == 1
    assert gm.decode_gram_word(engine.gram[36][1])["exponent"] == 30
    assert engine.gram[35][0] == 1 and engine.gram[71][0] == 1


def test_registers_and_responses():
    engine = gm.Engine()
    packets = [
        gm.packet_beat(gm.ADDR_ID, tag=1),
        gm.packet_beat(gm.ADDR_CONTROL, tag=2),
        gm.packet_beat(gm.ADDR_CONTROL, write=True, data=0xFFFFFFFE, tag=3),
        gm.packet_beat(gm.ADDR_CONTROL, tag=4),
        gm.packet_beat(gm.ADDR_MASK_HI, write=True, data=0x80000001, tag=5),
        gm.packet_beat(gm.ADDR_MASK_HI, tag=6),
        gm.packet_beat(gm.ADDR_RE_COUNT, write=True, data=7, tag=7),
        gm.packet_beat(0x9, tag=8),
        gm.packet_beat(gm.ADDR_ID, tag=9, tlast=False),
        gm.packet_beat(gm.ADDR_STATUS, tag=10),
        gm.packet_beat(gm.ADDR_STATUS, write=True, data=gm.CONFIG_ERROR, tag=11),
        gm.packet_beat(gm.ADDR_STATUS, tag=12),
    ]
    feed(engine, packets, "sample_beat")
    got = [(r["tag"], r["status"], r["data"]) for r in responses(engine)]
    assert got == [(1, 0, gm.ID_VALUE), (2, 0, 1), (3, 0, 0xFFFFFFFE), (4, 0, 0), (5, 0, 0x80000001),
                   (6, 0, 0x80000001), (7, 2, 0), (8, 2, 0), (9, 3, 0), (10, 0, gm.CONFIG_ERROR),
                   (11, 0, gm.CONFIG_ERROR), (12, 0, 0)]
    assert all(tlast == 1 and tuser == 1 for tuser, tlast, _, _ in engine.mf)


def test_packet_inside_rb_leaves_the_re_intact():
    rng = np.random.default_rng(7)
    engine = gm.Engine()
    rbs, est = make_group(rng, 1, slot_start=True)
    feed(engine, est, "est_beat")
    ys, rb = make_rb(rng, 2, 1, slot_start=True)
    inside = gm.packet_beat(gm.ADDR_MASK_LO, write=True, data=0xFFFF, tag=0x33)
    feed(engine, rb[:12] + [inside] + rb[12:], "sample_beat")
    kinds = [tuser for tuser, _, _, _ in engine.mf]
    assert kinds == [0] * 8 + [1] + [0] * 8
    assert responses(engine)[0]["status"] == gm.STATUS_IN_RB
    assert engine.mask == 0 and engine.status == gm.CONFIG_ERROR
    z = gm.matched_filter(rbs[0][0], rbs[0][1], *ys[1])
    assert gm.decode_mf_word(engine.mf[9][2])["real"] == z[0][0]


def test_mask_and_gram_enable_latch_at_first_beat():
    rng = np.random.default_rng(8)
    engine = gm.Engine()
    rbs, est = make_group(rng, 2, slot_start=True)
    feed(engine, est, "est_beat")
    ys0, rb0 = make_rb(rng, 1, 0, slot_start=True)
    ys1, rb1 = make_rb(rng, 1, 0)
    writes = [gm.packet_beat(gm.ADDR_MASK_LO, True, 0x0000FF00), gm.packet_beat(gm.ADDR_CONTROL, True, 0)]
    feed(engine, rb0 + writes + rb1, "sample_beat")
    assert len(engine.gram) == 36
    z = gm.matched_filter(rbs[1][0], rbs[1][1], *ys1[0], 0xFF00)
    assert gm.decode_mf_word(engine.mf[10][2])["real"] == z[0][0]


def test_partial_re_and_counters():
    rng = np.random.default_rng(9)
    engine = gm.Engine()
    _, est = make_group(rng, 2, slot_start=True)
    feed(engine, est, "est_beat")
    _, rb0 = make_rb(rng, 1, 0, slot_start=True, extra=[1, 2, 3, 4, 5])
    _, rb1 = make_rb(rng, 0, 0, extra=[6, 7])
    feed(engine, rb0 + rb1 + [gm.packet_beat(gm.ADDR_STATUS), gm.packet_beat(gm.ADDR_RE_COUNT),
                              gm.packet_beat(gm.ADDR_RB_COUNT)], "sample_beat")
    got = [r["data"] for r in responses(engine)]
    assert got == [gm.PARTIAL_RE, 1, 2]
    assert len(engine.mf) == 8 + 3


def test_samples_before_a_slot_start_are_dropped():
    rng = np.random.default_rng(10)
    engine = gm.Engine()
    _, est = make_group(rng, 1, slot_start=True, parity=1)
    _, stray = make_rb(rng, 1, 0)
    _, right = make_rb(rng, 1, 0, slot_start=True, parity=1)
    feed(engine, est[:5], "est_beat")
    feed(engine, stray, "sample_beat")
    feed(engine, est[5:], "est_beat")
    feed(engine, right + [gm.packet_beat(gm.ADDR_STATUS)], "sample_beat")
    assert len(engine.mf) == 9
    assert responses(engine)[0]["data"] == 0


def test_group_start_too_early_is_a_framing_error():
    rng = np.random.default_rng(11)
    engine = gm.Engine()
    _, est0 = make_group(rng, 2, slot_start=True)
    _, est1 = make_group(rng, 1)
    feed(engine, est0 + est1, "est_beat")
    _, rb0 = make_rb(rng, 1, 0, slot_start=True)
    _, early = make_rb(rng, 1, 0, group_start=True)
    feed(engine, rb0 + early + [gm.packet_beat(gm.ADDR_STATUS)], "sample_beat")
    assert [flags for _, _, _, flags in engine.mf[:8]] == [gm.DROPPABLE | gm.RUN_START] + [gm.DROPPABLE] * 7
    assert responses(engine)[0]["data"] == gm.SAMPLE_FRAMING
    assert not engine.sample_sync and not engine.est_sync


def test_responses_before_a_framing_error_are_kept():
    rng = np.random.default_rng(15)
    engine = gm.Engine()
    _, est0 = make_group(rng, 2, slot_start=True)
    _, est1 = make_group(rng, 1)
    feed(engine, est0 + est1, "est_beat")
    _, rb0 = make_rb(rng, 2, 0, slot_start=True)
    _, early = make_rb(rng, 1, 0, group_start=True)
    beats = rb0[:9] + [gm.packet_beat(gm.ADDR_ID, tag=1)] + rb0[9:] + [gm.packet_beat(gm.ADDR_RE_COUNT, tag=2)]
    feed(engine, beats + early + [gm.packet_beat(gm.ADDR_STATUS, tag=3)], "sample_beat")
    flags = [flags for _, _, _, flags in engine.mf]
    kinds = [tuser for tuser, _, _, _ in engine.mf]
    assert kinds == [0] * 8 + [1] + [0] * 8 + [1, 1]
    assert flags == [gm.DROPPABLE | gm.RUN_START] + [gm.DROPPABLE] * 7 + [0] + [gm.DROPPABLE] * 8 + [0, 0]
    assert [(r["tag"], r["status"], r["data"]) for r in responses(engine)] == [
        (1, gm.STATUS_IN_RB, 0), (2, gm.STATUS_OK, 2), (3, gm.STATUS_OK, gm.SAMPLE_FRAMING | gm.CONFIG_ERROR)]


def test_estimate_tlast_early_is_a_framing_error():
    rng = np.random.default_rng(12)
    engine = gm.Engine()
    _, est = make_group(rng, 1, slot_start=True)
    est = est[:100] + [(est[100][0], est[100][1], 1)]
    feed(engine, est, "est_beat")
    assert engine.status == gm.EST_FRAMING and not engine.est_sync


def test_slot_boundary_resync_skips_one_slot():
    rng = np.random.default_rng(13)
    engine = gm.Engine()
    _, last_group = make_group(rng, 1, slot_start=True, parity=0)
    _, next_slot = make_group(rng, 2, slot_start=True, parity=1)
    feed(engine, last_group + next_slot, "est_beat")
    _, rb = make_rb(rng, 1, 0, slot_start=True, parity=0)
    feed(engine, rb[:3], "sample_beat")
    engine.reset()
    _, rest = make_group(rng, 1)
    feed(engine, rest, "est_beat")
    _, slot1 = make_rb(rng, 1, 0, slot_start=True, parity=1)
    feed(engine, slot1, "sample_beat")
    _, slot2_est = make_group(rng, 1, slot_start=True, parity=0)
    feed(engine, slot2_est, "est_beat")
    _, slot2 = make_rb(rng, 1, 0, slot_start=True, parity=0)
    feed(engine, slot2 + [gm.packet_beat(gm.ADDR_STATUS)], "sample_beat")
    assert responses(engine)[0]["data"] == gm.RESYNC
    assert engine.re_count == 1 and engine.rb_count == 1


# resynchronization after a dropped slot start

def two_group_slot(rng, parity):
    return make_group(rng, 1, slot_start=True, parity=parity)[1] + make_group(rng, 1)[1]


def sample_slot(rng, parity, **flags):
    return make_rb(rng, 1, 0, slot_start=True, parity=parity, **flags)[1]


def events(engine):
    return [event for event in engine.events if event[0] != "packet"]


def test_dropped_slot_start_frees_both_group_slots():
    rng = np.random.default_rng(30)
    engine = gm.Engine()
    feed(engine, two_group_slot(rng, 0), "est_beat")
    assert engine.est_waiting_groups() == 2
    feed(engine, sample_slot(rng, 1), "sample_beat")
    assert engine.status == gm.RESYNC and not engine.est_sync and engine.est_waiting_groups() == 0
    feed(engine, two_group_slot(rng, 1), "est_beat")
    feed(engine, sample_slot(rng, 1), "sample_beat")
    assert engine.sample_sync and len(engine.mf) == 8
    assert events(engine) == [("resync drop",), ("estimates restart", False), ("resync",)]


def test_group_slots_and_the_input_buffer_fill():
    rng = np.random.default_rng(31)
    engine = gm.Engine()
    _, first = make_group(rng, 3, slot_start=True)
    _, second = make_group(rng, 1)
    _, third = make_group(rng, 1)
    feed(engine, first + second, "est_beat")
    assert not engine.est_blocked()
    feed(engine, third[:gm.EST_BUFFER_BEATS], "est_beat")
    assert engine.est_blocked() and engine.est_current is None
    with pytest.raises(RuntimeError):
        engine.est_beat(*third[gm.EST_BUFFER_BEATS])


def test_paired_group_gives_its_slot_up_and_each_sram_half_once_loaded():
    rng = np.random.default_rng(32)
    engine = gm.Engine()
    _, first = make_group(rng, 3, slot_start=True)
    _, second = make_group(rng, 3)
    _, third = make_group(rng, 3)
    feed(engine, first + second, "est_beat")
    feed(engine, make_rb(rng, 1, 0, slot_start=True)[1], "sample_beat")
    # RB 0 and RB 1 of the third group find a free half, RB 2 waits for the
    # first group's RB 2, which loads once RB 1 starts
    feed(engine, third[:4 + gm.EST_BUFFER_BEATS], "est_beat")
    assert engine.est_blocked() and len(engine.est_current.beats) == 4
    rb1 = make_rb(rng, 1, 0)[1]
    engine.sample_beat(*rb1[0])
    assert not engine.est_blocked() and len(engine.est_current.beats) == 4 + gm.EST_BUFFER_BEATS


def test_group_of_one_rb_after_a_paired_group_lets_the_next_group_in():
    rng = np.random.default_rng(34)
    engine = gm.Engine()
    _, first = make_group(rng, 3, slot_start=True)
    _, second = make_group(rng, 1)
    _, third = make_group(rng, 4)
    feed(engine, first + second, "est_beat")
    feed(engine, make_rb(rng, 1, 0, slot_start=True)[1], "sample_beat")
    feed(engine, third, "est_beat")
    assert engine.est_current is None and engine.est_waiting_groups() == 2


def test_offered_slot_start_is_skipped_with_its_slot():
    rng = np.random.default_rng(33)
    engine = gm.Engine()
    feed(engine, two_group_slot(rng, 0), "est_beat")
    feed(engine, make_rb(rng, 1, 0, group_start=True)[1], "sample_beat")
    assert not engine.sample_sync and engine.status == 0
    beats = sample_slot(rng, 1)
    engine.sample_beat(*beats[0], est_offered=True)
    feed(engine, beats[1:], "sample_beat")
    feed(engine, two_group_slot(rng, 1), "est_beat")
    assert not engine.est_sync
    feed(engine, two_group_slot(rng, 0), "est_beat")
    feed(engine, sample_slot(rng, 0), "sample_beat")
    assert len(engine.mf) == 8 and engine.status == gm.RESYNC
    assert events(engine) == [("resync drop",), ("estimates restart", True), ("slot skipped",), ("resync",)]


def test_slot_start_not_yet_offered_locks_the_estimate_input():
    rng = np.random.default_rng(35)
    engine = gm.Engine()
    feed(engine, two_group_slot(rng, 0), "est_beat")
    feed(engine, sample_slot(rng, 1), "sample_beat")
    feed(engine, two_group_slot(rng, 1), "est_beat")
    assert engine.est_sync and engine.est_parity == 1 and engine.est_waiting_groups() == 2


def test_next_slot_estimates_before_a_sample_slot_start_relock():
    rng = np.random.default_rng(36)
    engine = gm.Engine()
    _, one_group = make_group(rng, 1, slot_start=True, parity=0)
    _, next_slot = make_group(rng, 1, slot_start=True, parity=1)
    feed(engine, one_group + next_slot, "est_beat")
    assert ("estimates relock",) in events(engine) and engine.est_waiting_groups() == 1
    feed(engine, sample_slot(rng, 1), "sample_beat")
    assert engine.status == 0 and engine.sample_sync and len(engine.mf) == 8


def test_slot_start_at_one_edge_with_a_dropped_sample_slot_start_is_skipped():
    rng = np.random.default_rng(37)
    engine = gm.Engine()
    feed(engine, two_group_slot(rng, 0), "est_beat")
    following = two_group_slot(rng, 1)
    assert engine.beats_together(sample_slot(rng, 1)[0], following[0]) == (False, False)
    feed(engine, following[1:], "est_beat")
    assert not engine.est_sync and ("slot skipped",) in events(engine)


@pytest.mark.parametrize("after, free", [(0, True), (gm.EST_UNWRITTEN_AFTER, True),
                                         (gm.EST_UNWRITTEN_AFTER + 1, False)])
def test_slot_start_estimate_beat_just_before_a_sample_framing_error(after, free):
    rng = np.random.default_rng(38)
    engine = gm.Engine()
    _, est = make_group(rng, 2, slot_start=True, parity=0)
    _, following = make_group(rng, 1, slot_start=True, parity=1)
    feed(engine, est, "est_beat")
    feed(engine, make_rb(rng, 1, 0, slot_start=True, parity=0)[1], "sample_beat")
    feed(engine, following[:1 + after], "est_beat")
    feed(engine, make_rb(rng, 1, 0, group_start=True)[1], "sample_beat")
    assert engine.status == gm.SAMPLE_FRAMING
    assert (("order free", 1 + after) in engine.events) == free


@pytest.mark.parametrize("after", [0, gm.EST_UNWRITTEN_AFTER])
def test_slot_start_framing_error_leaves_no_order_free(after):
    rng = np.random.default_rng(38)
    engine = gm.Engine()
    _, est = make_group(rng, 2, slot_start=True, parity=0)
    _, following = make_group(rng, 1, slot_start=True, parity=1)
    feed(engine, est, "est_beat")
    feed(engine, make_rb(rng, 1, 0, slot_start=True, parity=0)[1], "sample_beat")
    feed(engine, following[:1 + after], "est_beat")
    feed(engine, sample_slot(rng, 1), "sample_beat")
    assert engine.status == gm.SAMPLE_FRAMING and not any(event[0] == "order free" for event in engine.events)
    feed(engine, following[1 + after:], "est_beat")
    assert not engine.est_sync


def test_slot_start_offered_at_a_slot_start_framing_error_is_skipped():
    rng = np.random.default_rng(39)
    engine = gm.Engine()
    _, est = make_group(rng, 2, slot_start=True, parity=0)
    feed(engine, est, "est_beat")
    feed(engine, make_rb(rng, 1, 0, slot_start=True, parity=0)[1], "sample_beat")
    beats = sample_slot(rng, 1)
    engine.sample_beat(*beats[0], est_offered=True)
    assert engine.status == gm.SAMPLE_FRAMING
    feed(engine, beats[1:], "sample_beat")
    feed(engine, two_group_slot(rng, 1), "est_beat")
    assert not engine.est_sync and ("slot skipped",) in events(engine)
    feed(engine, two_group_slot(rng, 0), "est_beat")
    feed(engine, sample_slot(rng, 0), "sample_beat")
    assert engine.sample_sync and len(engine.mf) == 2 * 8


def test_slot_start_waiting_in_the_input_buffer_is_skipped():
    rng = np.random.default_rng(40)
    engine = gm.Engine()
    _, first = make_group(rng, 3, slot_start=True, parity=0)
    _, second = make_group(rng, 1)
    _, third = make_group(rng, 1)
    feed(engine, first + second, "est_beat")
    feed(engine, make_rb(rng, 1, 0, slot_start=True, parity=0)[1], "sample_beat")
    feed(engine, third, "est_beat")
    following = two_group_slot(rng, 1)
    feed(engine, following[:gm.EST_BUFFER_BEATS], "est_beat")
    assert engine.est_blocked()
    feed(engine, sample_slot(rng, 1), "sample_beat")
    assert engine.status == gm.SAMPLE_FRAMING and ("slot skipped",) in events(engine)
    feed(engine, following[gm.EST_BUFFER_BEATS:], "est_beat")
    assert not engine.est_sync


# relock of the estimate input

def test_slot_start_relocks_while_the_sample_input_is_out_of_sync():
    rng = np.random.default_rng(41)
    engine = gm.Engine()
    feed(engine, two_group_slot(rng, 0), "est_beat")
    feed(engine, make_rb(rng, 1, 0, group_start=True)[1], "sample_beat")
    assert not engine.sample_sync and engine.est_waiting_groups() == 2
    feed(engine, two_group_slot(rng, 1), "est_beat")
    assert ("estimates relock",) in events(engine)
    assert engine.est_sync and engine.est_parity == 1 and engine.est_waiting_groups() == 2
    feed(engine, sample_slot(rng, 1), "sample_beat")
    assert engine.sample_sync and len(engine.mf) == 8 and engine.status == 0


def test_slot_start_inside_a_group_relocks():
    rng = np.random.default_rng(42)
    engine = gm.Engine()
    _, est = make_group(rng, 2, slot_start=True, parity=0)
    feed(engine, est[:10], "est_beat")
    feed(engine, two_group_slot(rng, 1), "est_beat")
    assert ("estimates relock",) in events(engine) and engine.est_parity == 1 and engine.est_waiting_groups() == 2
    assert engine.status == 0


def test_no_relock_while_the_sample_input_is_in_sync():
    rng = np.random.default_rng(43)
    engine = gm.Engine()
    feed(engine, two_group_slot(rng, 0), "est_beat")
    feed(engine, sample_slot(rng, 0), "sample_beat")
    feed(engine, two_group_slot(rng, 1)[:1], "est_beat")
    assert ("estimates relock",) not in events(engine)
    assert engine.est_current is not None and engine.est_current.slot_start and engine.est_waiting_groups() == 1


# framing error counts

def est_error_beat():
    # slot start with tlast on beat 0 of 128, an error whether or not the input is in sync
    return (0, gm.USER_SLOT_START, 1)


def sample_error(engine, rng):
    _, est = make_group(rng, 1, slot_start=True)
    feed(engine, est, "est_beat")
    _, first = make_rb(rng, 1, 0, slot_start=True)
    _, beyond = make_rb(rng, 1, 0)
    feed(engine, first + beyond, "sample_beat")


def read(engine, address):
    engine.sample_beat(*gm.packet_beat(address))
    return responses(engine)[-1]


def registers(engine):
    return [engine.register(address) for address in range(8)]


def test_id_of_this_release():
    assert read(gm.Engine(), gm.ADDR_ID) == {"data": 0x474D4503, "tag": 0, "address": 0, "write": 0, "status": 0,
                                              "spare": 0}


def test_errors_counts_each_input_in_its_half():
    rng = np.random.default_rng(20)
    engine = gm.Engine()
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0
    sample_error(engine, rng)
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0x0000_0001
    feed(engine, [est_error_beat()] * 3, "est_beat")
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0x0003_0001
    sample_error(engine, rng)
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0x0003_0002
    assert engine.status & (gm.SAMPLE_FRAMING | gm.EST_FRAMING) == gm.SAMPLE_FRAMING | gm.EST_FRAMING


def test_every_kind_of_estimate_framing_error_counts():
    rng = np.random.default_rng(21)
    engine = gm.Engine()
    _, est = make_group(rng, 1, slot_start=True)
    early = est[:50] + [est[50][:2] + (1,)]
    missing = est[:-1] + [est[-1][:2] + (0,)]
    feed(engine, early + missing, "est_beat")
    assert engine.est_errors == 2 and engine.sample_errors == 0


def test_beats_dropped_after_an_error_are_not_counted():
    rng = np.random.default_rng(22)
    engine = gm.Engine()
    _, est = make_group(rng, 2, slot_start=True)
    feed(engine, est[:10] + [est[10][:2] + (1,)] + est[11:], "est_beat")
    _, stray = make_rb(rng, 1, 0, group_start=True)
    feed(engine, stray, "sample_beat")
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0x0001_0000


def test_status_write_leaves_the_counts():
    rng = np.random.default_rng(23)
    engine = gm.Engine()
    sample_error(engine, rng)
    feed(engine, [est_error_beat()], "est_beat")
    engine.sample_beat(*gm.packet_beat(gm.ADDR_STATUS, write=True, data=0xFFFFFFFF))
    assert engine.status == 0
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0x0001_0001
    engine.reset()
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0


def test_counts_hold_at_their_limit():
    rng = np.random.default_rng(24)
    engine = gm.Engine()
    feed(engine, [est_error_beat()] * (gm.ERROR_COUNT_MAX - 1), "est_beat")
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0xFFFE_0000
    feed(engine, [est_error_beat()] * 3, "est_beat")
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0xFFFF_0000
    # a sample framing error costs a whole estimate group, so the sample half starts near its limit
    engine.sample_errors = gm.ERROR_COUNT_MAX - 1
    for _ in range(2):
        sample_error(engine, rng)
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0xFFFF_FFFF


def test_write_to_errors_is_refused_and_changes_nothing_else():
    rng = np.random.default_rng(25)
    engine = gm.Engine()
    sample_error(engine, rng)
    feed(engine, [est_error_beat()] * 2, "est_beat")
    for address, data in ((gm.ADDR_CONTROL, 0), (gm.ADDR_MASK_LO, 0x89ABCDEF), (gm.ADDR_MASK_HI, 0x01234567)):
        engine.sample_beat(*gm.packet_beat(address, write=True, data=data))
    before = registers(engine)
    for data in (0xFFFFFFFF, 0):
        engine.sample_beat(*gm.packet_beat(gm.ADDR_ERRORS, write=True, data=data, tag=0x77))
        assert responses(engine)[-1] == {"data": 0, "tag": 0x77, "address": 7, "write": 1,
                                         "status": gm.STATUS_ADDRESS, "spare": 0}
    after = registers(engine)
    assert after[gm.ADDR_STATUS] == before[gm.ADDR_STATUS] | gm.CONFIG_ERROR
    assert after[:gm.ADDR_STATUS] + after[gm.ADDR_STATUS + 1:] == before[:gm.ADDR_STATUS] + before[gm.ADDR_STATUS + 1:]
    assert after[gm.ADDR_ERRORS] == 0x0002_0001


@pytest.mark.parametrize("address", [0x8, 0xF])
def test_addresses_above_errors_stay_unknown(address):
    engine = gm.Engine()
    assert read(engine, address)["status"] == gm.STATUS_ADDRESS
    engine.sample_beat(*gm.packet_beat(address, write=True, data=1))
    assert responses(engine)[-1]["status"] == gm.STATUS_ADDRESS


def test_errors_on_both_inputs_at_one_edge_both_count():
    rng = np.random.default_rng(26)
    engine = gm.Engine()
    _, est = make_group(rng, 1, slot_start=True)
    _, following = make_group(rng, 1)
    feed(engine, est + following[:10], "est_beat")
    _, first = make_rb(rng, 1, 0, slot_start=True)
    _, beyond = make_rb(rng, 1, 0)
    feed(engine, first, "sample_beat")
    assert engine.beats_together(beyond[0], following[10][:2] + (1,)) == (True, True)
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0x0001_0001
    assert not engine.sample_sync and not engine.est_sync


def test_error_at_the_edge_of_a_status_clear_stays_set():
    engine = gm.Engine()
    clear = gm.packet_beat(gm.ADDR_STATUS, write=True, data=0xFFFFFFFF)
    assert engine.beats_together(clear, est_error_beat()) == (False, True)
    assert engine.status == gm.EST_FRAMING
    assert read(engine, gm.ADDR_ERRORS)["data"] == 0x0001_0000
