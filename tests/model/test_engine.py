# Engine tests

import numpy as np
import pytest

from model import params
from model.engine import FETCH_WINDOW, CoreStream, Engine, core_time, reset_edges, ring_time
from model.rules import RuleFields, RuleSet
from model.stimulus import Core, Ring

BLANK = np.zeros(params.BEATS_PER_LINE, dtype=np.uint16)


def quiet_ring(cycles=16):
    ring = Ring()
    ring.reset(8)
    ring.idle(cycles - 8)
    return ring.stream(cycles)


def queue_engine(tready, writes, rst_n=None, scan_mode=None, scan_en=None):
    cycles = len(tready)
    core = CoreStream(
        data=np.zeros(cycles, dtype=np.uint16),
        valid=np.zeros(cycles, dtype=bool),
        tuser=np.zeros(cycles, dtype=bool),
        tlast=np.zeros(cycles, dtype=bool),
        tready=np.array(tready, dtype=bool),
        rst_n=np.ones(cycles, dtype=bool) if rst_n is None else np.array(rst_n, dtype=bool),
        scan_mode=None if scan_mode is None else np.array(scan_mode, dtype=bool),
        scan_en=None if scan_en is None else np.array(scan_en, dtype=bool),
    )
    engine = Engine(core, quiet_ring())
    engine.writes = {edge: [(number, number << 42 | edge) for number in classes]
                     for edge, classes in writes.items()}
    engine.framing_edges = []
    engine.run_queue()
    return engine


def sequences(words):
    return [word >> 48 for word in words]


def test_pop_does_not_make_room():
    engine = queue_engine([0, 0, 0, 1, 1] + [1] * 40, {2: [0] * 16, 3: [1, 2], 4: [0, 1, 2]})
    assert sequences(engine.records) == list(range(16)) + [18]
    assert sequences(engine.dropped) == [16, 17, 19, 20]
    final = engine.counter_history[-1].tolist()
    assert final == [17, 2, 2, 0, 0, 4, 0]


def test_lowest_classes_are_queued():
    writes = {2: [0] * 14, 3: [0, 1, 2, 3, 4]}
    engine = queue_engine([0] * 8, writes)
    queued_classes = [word >> 42 & 7 for word in engine.records]
    assert queued_classes == []
    assert [word >> 42 & 7 for word in engine.dropped] == [2, 3, 4]
    assert engine.queue_left == 16


def test_sequence_wraps():
    writes = {edge: [0] for edge in range(2, 2 + 65540)}
    engine = queue_engine([1] * 65560, writes)
    assert sequences(engine.records[65534:65538]) == [65534, 65535, 0, 1]


def framed(core, cycles=None, ring=None):
    engine = Engine(core.stream(cycles or core.now + 40), ring or quiet_ring())
    engine.shadow_timeline()
    engine.frame()
    return engine


def start(core):
    core.reset(8)
    core.idle(4)


def reported(engine, swath=None):
    rows = {}
    for report in engine.reports:
        if swath is None or report.swath.number == swath:
            rows.setdefault((report.swath.number, report.row), []).append(report.beat)
    return {key: (beats[0], beats[-1], len(beats)) for key, beats in rows.items()}


def send(core, lines, **last_line):
    for index in range(lines):
        core.line(BLANK, tuser=index == 0, **(last_line if index == lines - 1 else {}))


def test_gap_mid_line_cancels_the_two_previous_beats():
    core = Core()
    start(core)
    send(core, 20, gap_after=499)
    gap = core.now - 1025 + 500
    core.line(BLANK)
    core.line(BLANK, tuser=True)
    engine = framed(core)
    assert engine.framing_edges == [gap]
    assert reported(engine) == {(0, 0): (0, 1023, 1024), (0, 1): (0, 497, 498)}


@pytest.mark.parametrize("tlast_beat, last_reported", [(1021, 1018), (1022, 1019), (5, 2)])
def test_early_tlast(tlast_beat, last_reported):
    core = Core()
    start(core)
    send(core, 20, tlast_beat=tlast_beat, last_beat=tlast_beat)
    core.line(BLANK, tuser=True)
    engine = framed(core)
    assert len(engine.framing_edges) == 1
    assert reported(engine)[(0, 1)] == (0, last_reported, last_reported + 1)


def test_missing_tlast():
    core = Core()
    start(core)
    send(core, 20, tlast_beat=None)
    core.line(BLANK, tuser=True)
    engine = framed(core)
    assert len(engine.framing_edges) == 1
    assert reported(engine)[(0, 1)] == (0, 1020, 1021)


def test_short_swath_ends_the_drain():
    core = Core()
    start(core)
    send(core, 16)
    send(core, 5)
    core.line(BLANK, tuser=True)
    for _ in range(20):
        core.line(BLANK)
    engine = framed(core)
    assert len(engine.framing_edges) == 1
    assert reported(engine) == {(0, 0): (0, 1023, 1024), (0, 1): (0, 1023, 1024),
                                (0, 2): (0, 1023, 1024)}
    assert [swath.parity for swath in engine.swaths] == [0, 1]


def test_drain_rows_follow_the_old_swath():
    core = Core()
    start(core)
    send(core, 20)
    send(core, 19)
    engine = framed(core)
    rows = sorted(key for key in reported(engine))
    assert rows == [(0, row) for row in range(20)] + [(1, 0)]


def test_drain_reaches_back_across_a_swath_of_16_lines():
    # the last two rows of the first swath come out in the third swath's first lines
    core = Core()
    start(core)
    send(core, 20)
    send(core, 16)
    send(core, 3)
    engine = framed(core)
    rows = sorted(key for key in reported(engine))
    assert rows == [(0, row) for row in range(20)] + [(1, 0)]
    assert [report.swath.number for report in engine.reports[-1024:]] == [1] * 1024


def test_reset_release_accepts_from_n_plus_2():
    core = Core()
    core.reset(8)
    for _ in range(2):
        core.cycle(valid=True, tuser=True)
    core.line(BLANK, tuser=True)
    engine = framed(core)
    assert engine.swaths[0].start == 10
    assert engine.framing_edges == []


def test_reset_mid_line_drops_beats_in_flight():
    core = Core()
    start(core)
    send(core, 18)
    reset_edge = core.now + 600
    core.line(BLANK, last_beat=605, tlast_beat=None, rst_low=range(600, 606))
    for _ in range(2):
        core.cycle(valid=True, tuser=True)
    core.line(BLANK, tuser=True)
    engine = framed(core)
    assert reported(engine) == {(0, 0): (0, 589, 590)}
    assert all(report.write_edge < reset_edge + 2 for report in engine.reports)
    assert engine.swaths[1].start == reset_edge + 8
    assert engine.swaths[1].parity == 0


def test_reset_assertion_waits_two_edges():
    low = [True] * 4 + [False] * 4 + [True] * 4
    assert reset_edges(low).tolist() == [True] * 2 + [False] * 4 + [True] * 4 + [False] * 2


def test_swath_of_the_line_field_range_drains():
    core = Core()
    start(core)
    send(core, 40)
    send(core, 18)
    engine = Engine(core.stream(core.now + 40), quiet_ring(), max_swath_lines=40)
    engine.shadow_timeline()
    engine.frame()
    assert engine.framing_edges == []
    assert sorted(key for key in reported(engine) if key[0] == 0) == [(0, row) for row in range(40)]


def test_line_past_the_line_field_range_is_a_framing_error():
    core = Core()
    start(core)
    send(core, 41)
    line_start = core.now - params.BEATS_PER_LINE
    send(core, 16)
    engine = Engine(core.stream(core.now + 40), quiet_ring(), max_swath_lines=40)
    engine.shadow_timeline()
    engine.frame()
    assert engine.framing_edges == [line_start]
    assert len(engine.swaths) == 2
    assert engine.swaths[0].aborted
    assert max(row for number, row in reported(engine) if number == 0) == 40 - 18 - 1


def test_beats_while_waiting_are_not_errors():
    core = Core()
    start(core)
    for _ in range(2):
        core.line(BLANK)
    send(core, 1)
    engine = framed(core)
    assert engine.framing_edges == []
    assert len(engine.swaths) == 1


FIRST = RuleFields((RuleSet(3, 4, 5, 6),) * 4, 0b00101, (1,) * 16)
SECOND = RuleFields((RuleSet(7, 8, 9, 10),) * 4, 0b11010, (2,) * 16)
THIRD = RuleFields((RuleSet(11, 12, 13, 14),) * 4, 0b01011, (3,) * 16)
RESET = RuleFields.from_bits(0)


def chain(fields):
    return fields.to_bits()


def report_fields(engine):
    return {(report.swath.number, report.row): report.fields for report in engine.reports}


def aborted_tuser(core):
    """TUSER on beat 0, beat 1 and TVALID low after it."""
    core.line(BLANK, tuser=True, last_beat=1, tlast_beat=None)
    core.idle(1)


def test_rule_fields_apply_from_row_zero():
    ring = Ring()
    ring.reset(8)
    ring.idle(2)
    ring.shift_in(chain(FIRST))
    ring.update_now()
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) + 5000) // 10)
    send(core, 16)
    ring.idle_until_after_core(core.now - 8000)
    ring.shift_in(chain(SECOND))
    ring.update_now()
    send(core, 19)
    engine = framed(core, ring=ring.stream(ring.now))
    fields = report_fields(engine)
    assert all(fields[(0, row)] == FIRST for row in range(16))
    assert fields[(1, 0)] == SECOND
    assert engine.notes == []


def test_update_near_a_fetch_is_noted():
    ring = Ring()
    ring.reset(8)
    ring.idle(2)
    ring.shift_in(chain(FIRST))
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) - 100) // 10)
    send(core, 1)
    ring.update_now()
    engine = framed(core, ring=ring.stream(ring.now))
    assert [kind for kind, _ in engine.notes] == ["fetch"]
    assert engine.swaths[0].fetched == RuleFields.from_bits(0)


def test_scan_mode_bypasses_the_reset_synchronizer():
    low = [False] * 4 + [True] * 4
    assert reset_edges(low).tolist() == [True] * 6 + [False] * 2
    assert reset_edges(low, [True] * 8).tolist() == [True] * 4 + [False] * 4
    assert reset_edges(low, [True] * 5 + [False] * 3).tolist() == [True] * 4 + [False, True, False, False]


def test_scan_mode_release_accepts_at_n():
    core = Core()
    core.scan_mode(True)
    core.reset(8)
    core.line(BLANK, tuser=True)
    engine = framed(core)
    assert engine.swaths[0].start == 8
    assert engine.framing_edges == []


def committed_ring(fields=FIRST):
    ring = Ring()
    ring.reset(8)
    ring.idle(2)
    ring.shift_in(chain(fields))
    ring.update_now()
    return ring


def test_core_reset_ends_the_running_fetch():
    ring = committed_ring()
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) + 5000) // 10)
    core.line(BLANK, tuser=True, last_beat=35, tlast_beat=None, rst_low=range(30, 36))
    core.idle(2)
    send(core, 1)
    engine = framed(core, ring=ring.stream(ring.now))
    assert engine.notes == []
    assert [swath.fetched for swath in engine.swaths] == [FIRST, FIRST]


def test_ring_reset_holds_the_fetch_until_release():
    ring = committed_ring()
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) + 5000) // 10)
    send(core, 16)
    second = core.now
    send(core, 16)
    third = core.now
    send(core, 19)
    ring.idle_until_after_core(second - 300)
    ring.reset_until_after_core(third + 2000)
    release = ring.now
    engine = framed(core, ring=ring.stream(ring.now + 10))
    assert engine.notes == []
    first_swath, second_swath, third_swath = engine.swaths
    assert second_swath.fetched == RESET
    assert second_swath.fetch_done[0] == ring_time(release + 2)

    # the third swath waits for the second's fetch, and gets its own after it
    assert third_swath.fetched == RESET
    assert third_swath.fetch_done == (second_swath.fetch_done[0], second_swath.fetch_done[1] + FETCH_WINDOW)
    fields = report_fields(engine)
    assert fields[(1, 0)] == FIRST
    assert fields[(2, 0)] == RESET


def test_swath_after_an_aborted_one_fetches_its_own_set():
    ring = committed_ring()
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) + 5000) // 10)
    send(core, 17)
    ring.idle_until_after_core(core.now - 8000)
    ring.shift_in(chain(SECOND))
    ring.update_now()
    aborted = core.now
    aborted_tuser(core)
    send(core, 19)
    engine = framed(core, ring=ring.stream(ring.now))
    assert engine.notes == []
    assert engine.framing_edges == [aborted + 2]
    queued = engine.swaths[2]
    assert queued.start == aborted + 3
    assert queued.fetched == SECOND
    assert queued.fetch_done == (core_time(aborted + 3), core_time(aborted) + 2 * FETCH_WINDOW)
    assert report_fields(engine)[(2, 0)] == SECOND


def test_owed_apply_of_a_swath_of_16_lines_is_kept():
    ring = committed_ring()
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) + 5000) // 10)
    send(core, 18)
    ring.idle_until_after_core(core.now - 8000)
    ring.shift_in(chain(SECOND))
    ring.update_now()
    send(core, 16)
    aborted = core.now
    aborted_tuser(core)
    send(core, 19)
    ring.idle_until_after_core(core.now - 4000)
    ring.shift_in(chain(THIRD))
    ring.update_now()
    engine = framed(core, ring=ring.stream(ring.now))
    assert engine.notes == []
    assert [swath.fetched for swath in engine.swaths] == [FIRST, SECOND, SECOND, SECOND]

    # row 0 of the 16-line swath is tested at the aborted TUSER and applies there
    assert engine.swaths[2].start == aborted
    assert report_fields(engine)[(3, 0)] == SECOND


def test_update_between_an_aborted_fetch_and_the_next_tuser():
    ring = committed_ring()
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) + 5000) // 10)
    send(core, 17)
    ring.idle_until_after_core(core.now - 8000)
    ring.shift_in(chain(SECOND))
    aborted = core.now
    aborted_tuser(core)
    ring.idle_until_after_core(aborted + 40)
    ring.update_now()
    core.idle_until((ring_time(ring.now) + 100) // 10)
    send(core, 19)
    engine = framed(core, ring=ring.stream(ring.now))

    # only the aborted swath's fetch meets the update, and it never applies
    assert [text for _, text in engine.notes] == [f"ring_update meets the rule fetch of core edge {aborted}"]
    assert engine.swaths[2].fetched == SECOND
    assert report_fields(engine)[(2, 0)] == SECOND


def test_ring_reset_after_the_tuser_is_noted():
    ring = committed_ring()
    core = Core()
    start(core)
    core.idle_until((ring_time(ring.now) + 5000) // 10)
    tuser = core.now
    send(core, 16)
    ring.idle_until_after_core(tuser + 20)
    ring.reset(4)
    engine = framed(core, ring=ring.stream(ring.now + 10))
    assert f"ring reset meets the rule fetch of core edge {tuser}" in [text for _, text in engine.notes]
    late = Engine(core.stream(core.now + 40), ring.stream(ring.now + 10), fetch="late")
    late.shadow_timeline()
    late.frame()
    assert (engine.swaths[0].fetched, late.swaths[0].fetched) == (FIRST, RESET)


def test_record_on_the_port_leaves_at_the_reset_edge():
    rst_n = [True] * 10 + [False] * 6 + [True] * 14
    engine = queue_engine([1] * 30, {9: range(5)}, rst_n)
    assert len(engine.records) == 3
    assert engine.last_pop_edge == 12
    assert engine.queue_left == 0


def test_record_on_the_port_leaves_at_the_scan_mode_reset_edge():
    rst_n = [True] * 10 + [False] * 6 + [True] * 14
    tready = [False] * 9 + [True] * 21
    engine = queue_engine(tready, {5: range(5)}, rst_n, scan_mode=[True] * 30)
    assert sequences(engine.records) == [0, 1]
    assert engine.last_pop_edge == 10
    assert engine.queue_left == 0


def test_shift_edge_acts_as_a_reset():
    # the record on the port leaves at the first shift edge, the rest are lost
    scan_en = [False] * 10 + [True] * 6 + [False] * 14
    tready = [False] * 9 + [True] * 21
    engine = queue_engine(tready, {5: range(5)}, scan_mode=[True] * 30, scan_en=scan_en)
    assert sequences(engine.records) == [0, 1]
    assert engine.last_pop_edge == 10
    assert engine.queue_left == 0
    assert engine.core_reset[10:16].all() and not engine.core_reset[16:].any()


def test_shift_at_a_ring_edge_acts_as_a_ring_reset():
    cycles = 400
    scan_en = np.zeros(cycles, dtype=bool)
    scan_en[200:230] = True
    core = CoreStream(
        data=np.zeros(cycles, dtype=np.uint16),
        valid=np.zeros(cycles, dtype=bool),
        tuser=np.zeros(cycles, dtype=bool),
        tlast=np.zeros(cycles, dtype=bool),
        tready=np.ones(cycles, dtype=bool),
        rst_n=np.ones(cycles, dtype=bool),
        scan_mode=np.ones(cycles, dtype=bool),
        scan_en=scan_en,
    )
    engine = Engine(core, quiet_ring(40))
    # ring edge j sees core.hex line 10 j + 4
    assert list(np.flatnonzero(engine.ring_reset[8:]) + 8) == [20, 21, 22]
