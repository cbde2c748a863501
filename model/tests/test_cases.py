import pathlib

import pytest

import gme_model as gm
import make_cases

CASES_FOLDER = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


@pytest.mark.parametrize("number", range(len(make_cases.CASES)))
def test_committed_cases_match_the_generator(number, tmp_path):
    case = make_cases.CASES[number](make_cases.SEED + number)
    case.write(tmp_path)
    for written in sorted(tmp_path.iterdir()):
        assert written.read_text() == (CASES_FOLDER / written.name).read_text(), written.name


# resynchronization, as laid in the slot_resync case

@pytest.fixture(scope="module")
def slot_resync():
    number = make_cases.CASES.index(make_cases.case_slot_resync)
    case = make_cases.case_slot_resync(make_cases.SEED + number)
    return case, case.expected()


def section_outputs(case, engine, section):
    bounds = [(0, 0)] + [(reset["post_mf"], reset["post_gram"]) for reset in case.resets]
    bounds.append((len(engine.mf), len(engine.gram)))
    (mf_start, gram_start), (mf_end, gram_end) = bounds[section], bounds[section + 1]
    return engine.mf[mf_start:mf_end], engine.gram[gram_start:gram_end]


def section_events(engine, section):
    sections = [[]]
    for event in engine.events:
        if event[0] == "reset":
            sections.append([])
        elif event[0] != "packet":
            sections[-1].append(event)
    return sections[section]


def test_every_resync_stimulus_is_laid():
    case = make_cases.case_slot_resync(make_cases.SEED)
    assert [resume["section"] for resume in case.resumes] == [2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17,
                                                              19, 21, 22, 23, 24, 25, 26, 27, 28, 29, 31, 32, 33,
                                                              34, 35, 36, 37, 38, 39, 40, 41]


@pytest.mark.parametrize("number", range(len(make_cases.RESYNC_STIMULI)),
                         ids=[stimulus.__name__ for stimulus in make_cases.RESYNC_STIMULI])
def test_resynchronization_resumes_at_the_named_slot(slot_resync, number):
    case, engine = slot_resync
    resume = case.resumes[number]
    mf, gram = section_outputs(case, engine, resume["section"])
    results = [entry for entry in mf if not entry[0]]
    last = max([index for index, entry in enumerate(results) if entry[-1] & gm.DROPPABLE], default=-1)
    assert len(results) - 1 - last == 8 * resume["res"]
    last = max([index for index, entry in enumerate(gram) if entry[-1] & gm.DROPPABLE], default=-1)
    assert len(gram) - 1 - last == 36 * resume["rbs"]


# the rule that each stimulus needs in the model's port order
@pytest.mark.parametrize("stimulus, rule", [
    (make_cases.resync_bad_slot_start, ("estimates restart", False)),
    (make_cases.resync_no_slot_start, ("estimates relock",)),
    (make_cases.resync_error_after, ("estimates relock",)),
    (make_cases.resync_parity, ("estimates restart", False)),
    (make_cases.resync_parity_groups, ("estimates restart", False)),
    (make_cases.resync_held, ("estimates restart", False)),
    (make_cases.resync_bad_slot_start_three_groups, ("estimates restart", False)),
    (make_cases.resync_reset_three_groups, ("estimates abandon",)),
    (make_cases.resync_no_slot_start_three_groups, ("estimates abandon",)),
    (make_cases.resync_error_after_three_groups, ("estimates abandon",)),
    (make_cases.resync_late_slot_start, ("estimates abandon",)),
    (make_cases.resync_fault_after_error, ("estimates abandon",)),
    (make_cases.resync_fault_after_slot_start_error, ("estimates abandon",)),
    (make_cases.resync_fault_after_reset, ("estimates abandon",)),
    (make_cases.resync_fault_after_bad_slot_start, ("estimates abandon",)),
    (make_cases.resync_fault_after_late_slot_start, ("estimates abandon",)),
    (make_cases.resync_fault_after_missing_group_start, ("estimates abandon",)),
    (make_cases.resync_fault_without_group_start, ("estimates abandon",)),
    (make_cases.resync_fault_after_late_slot_start_mixed_groups, ("estimates abandon",)),
    (make_cases.resync_fault_first_rb_held, ("estimates abandon",)),
    (make_cases.resync_bad_slot_start_sent_again, ("estimates restart", False)),
], ids=lambda value: value.__name__ if callable(value) else "")
def test_resync_stimulus_uses_its_rule(slot_resync, stimulus, rule):
    case, engine = slot_resync
    section = case.resumes[make_cases.RESYNC_STIMULI.index(stimulus)]["section"]
    assert rule in section_events(engine, section)


@pytest.mark.parametrize("groups, hangs", [(2, False), (3, True)])
def test_bad_slot_start_of_three_groups_needs_the_restart(monkeypatch, groups, hangs):
    # Without the restart, two groups are freed by the relock at slot 1's
    # first estimate beat, and a third keeps that beat from being taken. The
    # give-up at the third group, once the bad slot start has been taken,
    # would free them too, so it is turned off as well.
    monkeypatch.setattr(gm.Engine, "_restart_estimates", lambda engine, skip: None)
    monkeypatch.setattr(gm.Engine, "_abandons", lambda engine, tuser: False)
    case = make_cases.Case("restart", make_cases.SEED)
    make_cases.resync_bad_slot_start(case, 0x10, groups)
    if hangs:
        with pytest.raises(RuntimeError, match="streams wait on each other"):
            case.expected()
    else:
        case.expected()


# Slot 1's first estimate beat waits until slot 0's samples, sent again, have
# taken their slot-start beat. Without the restart, slot 0's estimates pair
# with that beat and slot 0 is delivered as well.
def test_a_slot_sent_again_after_a_bad_slot_start_needs_the_restart(monkeypatch):
    stimulus = make_cases.resync_bad_slot_start_sent_again
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    resume = case.resumes[-1]
    assert resumes_in_full(case, engine)
    assert len([entry for entry in engine.mf if not entry[0]]) == 8 * resume["res"]
    assert len(engine.gram) == 36 * resume["rbs"]

    monkeypatch.setattr(gm.Engine, "_restart_estimates", lambda engine, skip: None)
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    assert len([entry for entry in engine.mf if not entry[0]]) == 8 * (resume["res"] + 6)
    assert len(engine.gram) == 36 * (resume["rbs"] + 4)


def test_a_slot_start_framing_error_leaves_no_order_free():
    edges = [stimulus for stimulus in make_cases.RESYNC_STIMULI if stimulus.__name__.startswith("resync_error_edge")]
    for stimulus in [make_cases.resync_error_waits, make_cases.resync_error_written, make_cases.resync_error_after] + edges:
        case = make_cases.stimulus_case(stimulus, make_cases.SEED)
        case.expected()
        assert case.free_orders == [] and len(case.errors) == 1


def test_the_order_around_a_framing_error_leaves_one_slot_free():
    case = make_cases.stimulus_case(make_cases.resync_group_error, make_cases.SEED)
    engine = case.expected()
    framing, either = case.errors
    assert either[2:] == framing[2:]
    assert either[0] - framing[0] == 8 * 6 and either[1] - framing[1] == 36 * 4
    for first, entries in ((framing[0], engine.mf[framing[0]:either[0]]), (framing[1], engine.gram[framing[1]:either[1]])):
        assert [entry[-1] for entry in entries] == [gm.DROPPABLE | gm.RUN_START] + [gm.DROPPABLE] * (len(entries) - 1)


# Without the mechanism that each needs, these stimuli stop both streams for
# good, while the upstream keeps the lead rule.

def waits_on_each_other(stimulus):
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    with pytest.raises(RuntimeError, match="streams wait on each other"):
        case.expected()


@pytest.mark.parametrize("stimulus", [make_cases.resync_reset_three_groups, make_cases.resync_no_slot_start_three_groups,
                                      make_cases.resync_error_after_three_groups],
                         ids=["sent again from the slot start", "first RB without slot start", "estimates after the error"])
def test_a_slot_of_three_groups_whose_slot_start_passed_needs_the_give_up(monkeypatch, stimulus):
    make_cases.stimulus_case(stimulus, make_cases.SEED).expected()
    monkeypatch.setattr(gm.Engine, "_abandons", lambda engine, tuser: False)
    waits_on_each_other(stimulus)


def test_a_short_paired_group_needs_its_slot_freed_at_pairing(monkeypatch):
    make_cases.stimulus_case(make_cases.resync_short_group, make_cases.SEED).expected()

    # a paired group held its group slot and both halves of every SRAM until
    # its last RB was loaded
    def held_until_loaded(engine):
        held = len(engine.est_groups) + (engine.est_current is not None)
        return held + (engine.group is not None and engine.group_rbs_started < engine.group.rbs - 1)

    monkeypatch.setattr(gm.Engine, "_held_groups", held_until_loaded)
    waits_on_each_other(make_cases.resync_short_group)


def resumes_in_full(case, engine):
    resume = case.resumes[-1]
    mf, gram = section_outputs(case, engine, resume["section"])
    results = [entry for entry in mf if not entry[0]]
    last = max([index for index, entry in enumerate(results) if entry[-1] & gm.DROPPABLE], default=-1)
    gram_last = max([index for index, entry in enumerate(gram) if entry[-1] & gm.DROPPABLE], default=-1)
    return len(results) - 1 - last == 8 * resume["res"] and len(gram) - 1 - gram_last == 36 * resume["rbs"]


def old_parity_rule(monkeypatch):
    """The rule of release 1.3: a held slot is given up where the last sample slot start taken since reset, or the
    last slot given up, had its parity, or where none was taken and sample beats were dropped."""
    hard_reset = gm.Engine._hard_reset
    sample = gm.Engine._sample

    def reset_parity(engine):
        hard_reset(engine)
        engine.passed_parity = None

    def note_parity(engine, tdata, tuser, tlast, est_offered):
        if tuser & gm.USER_SLOT_START:
            engine.passed_parity = (tuser >> 7) & 1
        sample(engine, tdata, tuser, tlast, est_offered)

    def abandons(engine, tuser):
        if engine.sample_sync or not engine.est_sync or engine.est_current is not None or tuser & gm.USER_SLOT_START:
            return False
        if engine._held_groups() < gm.GROUP_SLOTS:
            return False
        parity = engine.est_groups[0].parity
        if engine.passed_parity == parity or engine.passed_parity is None and engine.sample_dropped:
            engine.passed_parity = parity
            return True
        return False

    monkeypatch.setattr(gm.Engine, "_hard_reset", reset_parity)
    monkeypatch.setattr(gm.Engine, "_sample", note_parity)
    monkeypatch.setattr(gm.Engine, "_abandons", abandons)


# A slot of three groups without slot start, after a sample slot start that
# was a framing error, was dropped or came before another framing error. The
# old rule keeps it where that slot start had the other parity, and with a
# bad slot start of the slot's own parity only a give-up frees it.
@pytest.mark.parametrize("stimulus, rule", [
    (make_cases.resync_fault_after_error, "old"),
    (make_cases.resync_fault_after_error_16_beats, "old"),
    (make_cases.resync_fault_after_slot_start_error, "old"),
    (make_cases.resync_fault_after_slot_start_error_16_beats, "old"),
    (make_cases.resync_fault_after_reset, "old"),
    (make_cases.resync_fault_after_bad_slot_start, "never"),
], ids=lambda value: value.__name__ if callable(value) else value)
def test_a_slot_without_slot_start_after_a_sample_slot_start_is_given_up(monkeypatch, stimulus, rule):
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    assert resumes_in_full(case, engine)
    if rule == "old":
        old_parity_rule(monkeypatch)
    else:
        monkeypatch.setattr(gm.Engine, "_abandons", lambda engine, tuser: False)
    waits_on_each_other(stimulus)


def give_ups(engine):
    return [event[0] for event in engine.events].count("estimates abandon")


def miscount_given_up(monkeypatch, error):
    give_up = gm.Engine._give_up

    def miscounted(engine):
        give_up(engine)
        engine.given_up_rbs += error

    monkeypatch.setattr(gm.Engine, "_give_up", miscounted)


def group_start_count(monkeypatch):
    """The count of commit 1febe93: the slot given up has its two groups held and those that end among the
    estimate beats dropped after it, against the group starts dropped from its late slot start on, that beat
    counted."""
    give_up = gm.Engine._give_up
    write_est = gm.Engine._write_est
    sample = gm.Engine._sample

    def two_groups(engine):
        give_up(engine)
        engine.given_up_rbs = gm.GROUP_SLOTS

    def end_only(engine, tuser):
        engine.counting = not tuser & gm.USER_SLOT_START

    def count_groups(engine, tdata, tuser, tlast):
        if engine.counting and tlast and not tuser & gm.USER_SLOT_START:
            engine.given_up_rbs = min(engine.given_up_rbs + 1, gm.RESYNC_COUNT_MAX)
        write_est(engine, tdata, tuser, tlast)

    def count_group_starts(engine, tdata, tuser, tlast, est_offered):
        dropped = not engine.sample_sync and not tuser & gm.USER_SLOT_START
        before = engine.dropped_rbs
        sample(engine, tdata, tuser, tlast, est_offered)
        if dropped:
            engine.dropped_rbs = min(before + bool(tuser & gm.USER_GROUP_START), gm.RESYNC_COUNT_MAX)

    monkeypatch.setattr(gm.Engine, "_give_up", two_groups)
    monkeypatch.setattr(gm.Engine, "_count_given_up", end_only)
    monkeypatch.setattr(gm.Engine, "_write_est", count_groups)
    monkeypatch.setattr(gm.Engine, "_sample", count_group_starts)


def tlast_count(monkeypatch):
    """The count of commit 86137e5: the RBs dropped from the late slot start on are counted at their tlast beats,
    that beat's RB included."""
    sample = gm.Engine._sample

    def count_tlast_beats(engine, tdata, tuser, tlast, est_offered):
        dropped = not engine.sample_sync
        before = engine.dropped_rbs
        sample(engine, tdata, tuser, tlast, est_offered)
        if tuser & gm.USER_SLOT_START:
            if engine.tracking:
                engine.dropped_rbs = int(bool(tlast))
        elif dropped:
            engine.dropped_rbs = min(before + bool(tlast), gm.RESYNC_COUNT_MAX)

    monkeypatch.setattr(gm.Engine, "_sample", count_tlast_beats)


# B is given up although its slot start comes, late, and C is kept. Without
# the keep after the late slot start, or with B's estimate RBs counted one
# short, C would be given up as well.
@pytest.mark.parametrize("stimulus", [make_cases.resync_late_slot_start, make_cases.resync_late_slot_start_four_groups,
                                      make_cases.resync_late_slot_start_mixed_groups],
                         ids=["B of 3 groups", "B of 4 groups", "B of 1, 4 and 3 RBs"])
def test_the_late_slot_start_keeps_the_next_slot(monkeypatch, stimulus):
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    assert give_ups(engine) == 1
    assert resumes_in_full(case, engine)

    if stimulus is make_cases.resync_late_slot_start:
        note = gm.Engine._note_slot_start

        def never_tracks(engine, parity):
            note(engine, parity)
            engine.tracking = False

        monkeypatch.setattr(gm.Engine, "_note_slot_start", never_tracks)
    else:
        miscount_given_up(monkeypatch, -1)
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    assert give_ups(engine) == 2
    assert not resumes_in_full(case, engine)


# C's first RB has no slot start and is one more than B's estimate RBs.
# Kept while tracking whatever the count, C stops both streams.
@pytest.mark.parametrize("stimulus", [make_cases.resync_fault_after_late_slot_start,
                                      make_cases.resync_fault_after_late_slot_start_four_groups,
                                      make_cases.resync_fault_after_late_slot_start_mixed_groups],
                         ids=["B of 3 groups", "B of 4 groups", "B of 1, 4 and 3 RBs"])
def test_a_slot_without_slot_start_after_a_late_slot_start_is_given_up(monkeypatch, stimulus):
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    assert give_ups(engine) == 2
    assert resumes_in_full(case, engine)
    abandons = gm.Engine._abandons
    monkeypatch.setattr(gm.Engine, "_abandons", lambda engine, tuser: not engine.tracking and abandons(engine, tuser))
    waits_on_each_other(stimulus)


# C's second group is a single RB that waits for C's third group, so only C's
# first RB can show that C's slot start is missing. Group starts miss it where
# B's second group or C's first RB has none, and C then stops both streams.
@pytest.mark.parametrize("stimulus", [make_cases.resync_fault_after_missing_group_start,
                                      make_cases.resync_fault_without_group_start],
                         ids=["group start missing in B", "no group start on C"])
def test_a_slot_after_a_late_slot_start_is_judged_by_rbs(monkeypatch, stimulus):
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    assert give_ups(engine) == 2
    assert resumes_in_full(case, engine)
    group_start_count(monkeypatch)
    waits_on_each_other(stimulus)


# With B's 8 estimate RBs counted as 9, C's first RB no longer exceeds them,
# and C, kept without slot start, stops both streams.
def test_b_counted_one_over_keeps_a_slot_without_slot_start(monkeypatch):
    stimulus = make_cases.resync_fault_after_late_slot_start_mixed_groups
    miscount_given_up(monkeypatch, 1)
    waits_on_each_other(stimulus)


# C's first RB waits before its tlast beat until C's third group has been
# taken. Counted at its tlast beat, that RB is not counted when the third
# group comes, and C stops both streams.
def test_a_held_first_rb_counts_at_its_first_beat(monkeypatch):
    stimulus = make_cases.resync_fault_first_rb_held
    case = make_cases.stimulus_case(stimulus, make_cases.SEED)
    engine = case.expected()
    assert give_ups(engine) == 2
    assert resumes_in_full(case, engine)
    tlast_count(monkeypatch)
    waits_on_each_other(stimulus)


# B's RBs after its late slot start fall one short of its estimate RBs, and C
# starts one RB before the upstream waits for C's third group, so C's first RB
# only equals B's estimate RBs and C is kept.
@pytest.mark.xfail(strict=True, raises=RuntimeError,
                   reason="listed miss: a slot given up and sent one RB short after its late slot start, then a slot "
                          "without slot start that starts one RB before the upstream waits for its third group, stops "
                          "both streams (Interface, section Resynchronization)")
def test_a_short_late_slot_then_a_held_first_rb():
    case = make_cases.stimulus_case(make_cases.resync_fault_after_short_late_slot, make_cases.SEED)
    try:
        engine = case.expected()
    except RuntimeError as error:
        assert "streams wait on each other" in str(error)
        raise
    assert give_ups(engine) == 2
    assert resumes_in_full(case, engine)
