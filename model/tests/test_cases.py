import pathlib

import pytest

import make_cases

CASES_FOLDER = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


@pytest.mark.parametrize("number", range(len(make_cases.CASES)))
def test_committed_cases_match_the_generator(number, tmp_path):
    case = make_cases.CASES[number](make_cases.SEED + number)
    case.write(tmp_path)
    for written in sorted(tmp_path.iterdir()):
        assert written.read_text() == (CASES_FOLDER / written.name).read_text(), written.name
