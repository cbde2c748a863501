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


RESYNC_CASES = [make_cases.case_resync_start, make_cases.case_resync_reset, make_cases.case_resync_load,
                make_cases.case_resync_parity, make_cases.case_resync_groups, make_cases.case_resync_held]


@pytest.mark.parametrize("make", RESYNC_CASES, ids=lambda make: make.__name__)
def test_resynchronization_resumes_at_the_named_slot(make):
    case = make(make_cases.SEED)
    engine = case.expected()
    res, rbs = case.resumed
    start_mf = case.resets[-1]["post_mf"] if case.resets else 0
    start_gram = case.resets[-1]["post_gram"] if case.resets else 0
    results = [entry for entry in engine.mf[start_mf:] if not entry[0]]
    last = max([number for number, entry in enumerate(results) if entry[-1]], default=-1)
    assert len(results) - 1 - last == 8 * res
    gram = engine.gram[start_gram:]
    last = max([number for number, entry in enumerate(gram) if entry[-1]], default=-1)
    assert len(gram) - 1 - last == 36 * rbs


def test_the_order_around_a_framing_error_leaves_one_slot_free():
    case = make_cases.case_resync_load(make_cases.SEED)
    engine = case.expected()
    framing, either = case.errors
    assert either[2:] == framing[2:]
    assert either[0] - framing[0] == 8 * 6 and either[1] - framing[1] == 36 * 4
    for first, entries in ((framing[0], engine.mf[framing[0]:either[0]]), (framing[1], engine.gram[framing[1]:either[1]])):
        assert [entry[-1] for entry in entries] == [gm.DROPPABLE | gm.RUN_START] + [gm.DROPPABLE] * (len(entries) - 1)


# Where the upstream holds the last RB of a slot until the first group of the
# next slot has been taken, the estimate input that has locked on a slot whose
# sample slot start has passed fills both group slots, no sample slot start
# comes to drop it, and the streams wait on each other.
@pytest.mark.xfail(strict=True, raises=RuntimeError, reason="the resynchronization rule hangs on this stimulus")
@pytest.mark.parametrize("make", [make_cases.case_resync_reset, make_cases.case_resync_load],
                         ids=lambda make: make.__name__)
def test_resynchronization_with_the_last_rb_held_for_estimates(make, tmp_path):
    make(make_cases.SEED, strict=True).write(tmp_path)
