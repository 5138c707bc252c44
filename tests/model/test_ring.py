# Ring chain and status read tests

import numpy as np
import pytest

from model import params
from model.engine import Engine, ModelError, last_core_edge_before, ring_time, run
from model.rules import RuleFields, RuleSet
from model.stimulus import Core, Ring

FIELDS = RuleFields((RuleSet(1, 2, 3, 4), RuleSet(5, 6, 7, 8), RuleSet(9, 10, 11, 12),
                     RuleSet(13, 14, 15, 16)), 0b10101, tuple(range(4)) * 4)
PATTERN = [0x11110000 + index for index in range(params.COUNTERS)]


def vector(fresh=1):
    bits = FIELDS.to_bits() | fresh << params.FRESH_BIT
    for lsb, value in zip(params.COUNTER_LSB, PATTERN):
        bits |= value << lsb
    return bits


def loaded_ring():
    ring = Ring()
    ring.reset(8)
    ring.idle(2)
    ring.shift_in(vector())
    return ring


def simulate(core, ring, cycles):
    return run(core.stream(cycles), ring.stream(ring.now))


def idle_core(reset_from=None, reset_cycles=0):
    core = Core()
    core.reset(8)
    if reset_from is not None:
        core.idle_until(reset_from)
        core.reset(reset_cycles)
    return core


def test_read_returns_the_shifted_chain():
    ring = loaded_ring()
    ring.shift_in(0, read=True)
    result = simulate(idle_core(), ring, 10 * ring.now + 20)
    (status,) = result.status
    assert status.fresh == 1
    assert status.bounds == [(value, value) for value in PATTERN]
    assert status.rules == FIELDS.to_bits()


def test_capture_loads_the_counters():
    ring = loaded_ring()
    ring.capture_now()
    ring.idle(9)
    ring.shift_in(0, read=True)
    result = simulate(idle_core(), ring, 10 * ring.now + 20)
    (status,) = result.status
    assert status.fresh == 1
    assert status.bounds == [(0, 0)] * params.COUNTERS
    assert status.rules == FIELDS.to_bits()


def test_capture_in_core_reset_loads_nothing():
    ring = loaded_ring()
    capture = ring.now
    ring.capture_now()
    ring.idle(9)
    ring.shift_in(0, read=True)
    core = idle_core(reset_from=10 * capture - 50, reset_cycles=300)
    result = simulate(core, ring, 10 * ring.now + 20)
    (status,) = result.status
    assert status.fresh == 0
    assert status.bounds == [(value, value) for value in PATTERN]


def test_ring_reset_clears_the_chain():
    ring = loaded_ring()
    ring.reset(5)
    ring.idle(2)
    ring.shift_in(0, read=True)
    result = simulate(idle_core(), ring, 10 * ring.now + 20)
    (status,) = result.status
    assert (status.fresh, status.rules) == (0, 0)
    assert status.bounds == [(0, 0)] * params.COUNTERS


def test_short_read_is_refused():
    ring = loaded_ring()
    ring.shift_in(0, read=True, bits=100)
    with pytest.raises(ModelError):
        simulate(idle_core(), ring, 10 * ring.now + 20)


def test_shift_before_the_acknowledge_loads_nothing():
    ring = loaded_ring()
    ring.capture_now()
    ring.shift_in(0, read=True)
    result = simulate(idle_core(), ring, 10 * ring.now + 20)
    (status,) = result.status
    assert status.fresh == 0
    assert status.bounds == [(value, value) for value in PATTERN]
    assert result.notes == []


def test_capture_during_the_handshake_keeps_the_load():
    ring = loaded_ring()
    ring.capture_now()
    ring.capture_now()
    ring.idle(8)
    ring.shift_in(0, read=True)
    result = simulate(idle_core(), ring, 10 * ring.now + 20)
    (status,) = result.status
    assert status.fresh == 1
    assert status.bounds == [(0, 0)] * params.COUNTERS
    assert result.notes == []


@pytest.mark.parametrize("wait", [1, 2, 3])
def test_shift_near_the_load_is_noted(wait):
    ring = loaded_ring()
    ring.capture_now()
    ring.idle(wait)
    ring.shift_in(0, read=True)
    result = simulate(idle_core(), ring, 10 * ring.now + 20)
    assert [kind for kind, _ in result.notes] == ["snapshot"]


@pytest.mark.parametrize("wait", [1, 5])
def test_capture_near_the_end_of_a_handshake_is_noted(wait):
    ring = loaded_ring()
    ring.capture_now()
    ring.idle(wait)
    ring.capture_now()
    ring.idle(10)
    ring.shift_in(0, read=True)
    result = simulate(idle_core(), ring, 10 * ring.now + 20)
    assert [kind for kind, _ in result.notes] == ["snapshot"]


def test_snapshot_bounds_cover_four_core_edges():
    ring = loaded_ring()
    core = idle_core()
    engine = Engine(core.stream(4000), ring.stream(ring.now))
    engine.counter_history = np.repeat(np.arange(4000)[:, None], params.COUNTERS, axis=1)
    handshake = engine.start_snapshot(100)
    first = last_core_edge_before(ring_time(100)) + 1
    assert handshake.bounds == [(first - 1, first + 2)] * params.COUNTERS
    assert handshake.load == (102, 104)


def ring_reset_with_capture(capture_edge, scan_mode=False):
    """Reset a loaded ring for five edges, capture at an edge counted from the first
    edge that sees ring_rst_n high, and read the chain back ten edges later."""
    ring = loaded_ring()
    core = idle_core()
    core.scan_mode(scan_mode)
    for index in range(-5, 12):
        ring.cycle(rst_n=index >= 0, capture=index == capture_edge)
    ring.shift_in(0, read=True)
    return simulate(core, ring, 10 * ring.now + 20)


@pytest.mark.parametrize("capture_edge, fresh", [(0, 0), (1, 0), (2, 1)])
def test_capture_is_taken_from_the_first_edge_out_of_reset(capture_edge, fresh):
    result = ring_reset_with_capture(capture_edge)
    (status,) = result.status
    assert status.fresh == fresh
    assert status.bounds == [(0, 0)] * params.COUNTERS
    assert status.rules == 0
    assert result.notes == []


@pytest.mark.parametrize("capture_edge, fresh", [(-1, 0), (0, 1)])
def test_capture_in_scan_mode_is_taken_at_the_edge_that_sees_the_release(capture_edge, fresh):
    result = ring_reset_with_capture(capture_edge, scan_mode=True)
    (status,) = result.status
    assert status.fresh == fresh
    assert status.rules == 0
    assert result.notes == []


@pytest.mark.parametrize("cycles", [4, 60])
def test_core_reset_after_the_snapshot_keeps_it(cycles):
    ring = loaded_ring()
    capture = ring.now
    ring.capture_now()
    ring.idle(11)
    ring.shift_in(0, read=True)

    # in reset from a core edge between ring edges capture + 1 and capture + 2
    in_reset_from = last_core_edge_before(ring_time(capture + 1)) + 4
    core = idle_core(reset_from=in_reset_from - 2, reset_cycles=cycles)
    engine = Engine(core.stream(10 * ring.now + 20), ring.stream(ring.now))
    engine.counter_history = np.repeat(np.arange(len(engine.core))[:, None], params.COUNTERS, axis=1)
    handshake = engine.start_snapshot(capture)
    first = last_core_edge_before(ring_time(capture)) + 1
    assert handshake.load == (capture + 2, capture + 4)
    assert handshake.bounds == [(first - 1, first + 2)] * params.COUNTERS

    result = simulate(core, ring, 10 * ring.now + 20)
    (status,) = result.status
    assert status.fresh == 1
    assert status.bounds == [(0, 0)] * params.COUNTERS
    assert result.notes == []


def test_core_reset_at_the_snapshot_edges_is_noted():
    ring = loaded_ring()
    capture = ring.now
    ring.capture_now()
    ring.idle(11)
    ring.shift_in(0, read=True)
    first = last_core_edge_before(ring_time(capture)) + 1
    core = idle_core(reset_from=first, reset_cycles=60)
    result = simulate(core, ring, 10 * ring.now + 20)
    assert [kind for kind, _ in result.notes] == ["snapshot"]
