# Committed case regeneration

from pathlib import Path

import numpy as np
import pytest

from model.cases import CASES, Scenario, WORKLOAD_FIELDS, check_scan_mode, generate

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


def shifted_scenario():
    scenario = Scenario("shift", WORKLOAD_FIELDS, 1)
    scenario.core.idle_until(scenario.ring.now * 10 + 20)
    scenario.scan_shift(40)
    scenario.ring.idle_until_after_core(scenario.core.now + 10)
    return scenario


def test_scan_shift_is_followed_by_both_resets():
    scenario = shifted_scenario()
    core = scenario.core.stream(scenario.core.now + 10)
    check_scan_mode(scenario, core)


@pytest.mark.parametrize("side", ["core", "ring"])
def test_shift_without_a_reset_after_it_is_refused(side):
    scenario = shifted_scenario()
    core = scenario.core.stream(scenario.core.now + 10)
    end = int(np.flatnonzero(core.scan_en)[-1]) + 1
    if side == "core":
        core.rst_n[end] = True
    else:
        scenario.ring.rst_n[-(-(end - 4) // 10)] = True
    with pytest.raises(RuntimeError, match="not followed by both resets"):
        check_scan_mode(scenario, core)


def test_shift_outside_scan_mode_is_refused():
    scenario = shifted_scenario()
    core = scenario.core.stream(scenario.core.now + 10)
    core.scan_mode[:] = False
    with pytest.raises(RuntimeError, match="outside scan_mode"):
        check_scan_mode(scenario, core)
