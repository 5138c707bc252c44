# Committed case regeneration

from pathlib import Path

import pytest

from model.cases import CASES, generate

CASE_DIR = Path(__file__).resolve().parents[1] / "cases"
FILES = ("count.hex", "core.hex", "ring.hex", "records.hex", "status.hex")


@pytest.mark.parametrize("name", sorted(CASES))
def test_committed_case_matches_generator(name, tmp_path):
    generate(name, tmp_path)
    for file in FILES:
        written = (tmp_path / name / file).read_bytes()
        committed = (CASE_DIR / name / file).read_bytes()
        assert written == committed, f"{name}/{file} differs from the generator"
    window = tmp_path / name / "window.txt"
    committed_window = CASE_DIR / name / "window.txt"
    assert window.exists() == committed_window.exists(), f"{name}/window.txt is not as the generator writes it"
    if window.exists():
        assert window.read_bytes() == committed_window.read_bytes(), f"{name}/window.txt differs from the generator"
