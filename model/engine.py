"""Cycle-level engine"""

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import params
from .distance import city_chess, vertical_distance
from .ridge import Planes, beat_masks, class_flags, ridge_planes
from .rules import RESET_FIELDS, RuleFields

# Times are in tenths of a nanosecond. Core edge i is at 10i + 5 and ring edge j at
# 100j + 37, so the two never coincide.
RULE_MASK = (1 << params.RULE_BITS) - 1

# A rule fetch may copy the shadow at any time up to 500 ns after its request. A fetch
# that waits for a running one may copy it from its own TUSER until 500 ns after the
# running one's window. The snapshot request of a capture at ring edge j crosses a
# two-flop synchronizer, so the core takes the snapshot at one of the first four core
# edges after ring edge j. The acknowledge takes two or three ring edges back, so the
# chain is loaded at ring edge j + 2 to j + 4, and the handshake is idle again by ring
# edge j + 8. The values below bound the handshakes rather than time them.
FETCH_WINDOW = 5000
SNAPSHOT_TAKE_EDGES = 4
SNAPSHOT_LOAD_FIRST = 2
SNAPSHOT_LOAD_LAST = 4
SNAPSHOT_IDLE = 8

WAIT, BETWEEN, LINE = range(3)


def core_time(edge):
    return 10 * edge + 5


def ring_time(edge):
    return 100 * edge + 37


def last_core_edge_before(time):
    """Index of the last core edge strictly before a time, -1 if none."""
    return (time - 5 - 1) // 10


def first_ring_edge_after(time):
    """Index of the first ring edge strictly after a time."""
    return max(0, (time - 37) // 100 + 1)


def core_line_at_ring_edge(edge):
    """Index of the core.hex line in force at ring edge j, driven at 10i - 4."""
    return 10 * edge + 4


class ModelError(Exception):
    pass


@dataclass
class CoreStream:
    data: np.ndarray
    valid: np.ndarray
    tuser: np.ndarray
    tlast: np.ndarray
    tready: np.ndarray
    rst_n: np.ndarray
    scan_mode: np.ndarray = None
    scan_en: np.ndarray = None
    scan_in: np.ndarray = None

    def __post_init__(self):
        if self.scan_mode is None:
            self.scan_mode = np.zeros(len(self.data), dtype=bool)
        if self.scan_en is None:
            self.scan_en = np.zeros(len(self.data), dtype=bool)
        if self.scan_in is None:
            self.scan_in = np.zeros(len(self.data), dtype=np.uint8)

    def __len__(self):
        return len(self.data)


@dataclass
class RingStream:
    sin: np.ndarray
    shift: np.ndarray
    capture: np.ndarray
    update: np.ndarray
    rst_n: np.ndarray
    read: np.ndarray

    def __len__(self):
        return len(self.sin)


@dataclass
class Swath:
    number: int
    parity: int
    start: int
    previous: "Swath | None"
    fetched: RuleFields | None
    fetch_done: tuple = (0, 0)
    lines: list = field(default_factory=list)
    complete: int = 0
    aborted: bool = False


@dataclass
class Handshake:
    load: tuple | None
    idle: int
    armed: bool
    bounds: list | None = None


@dataclass
class Report:
    write_edge: int
    swath: Swath
    row: int
    beat: int
    fields: RuleFields


@dataclass
class StatusRead:
    edge: int
    fresh: int
    bounds: list
    rules: int


@dataclass
class Result:
    records: list
    dropped: list
    status: list
    counters: list
    notes: list
    framing_edges: list
    last_pop_edge: int
    queue_left: int
    peak_occupancy: int
    swaths: list


def reset_edges(rst_n, scan_mode=None):
    """An edge is in reset when the edge two before it saw the reset low.

    The synchronizer delays assertion and release alike. In scan_mode it is bypassed,
    so an edge is in reset when it sees the reset low itself. The first two edges
    come before the synchronizer holds a known level and count as reset.
    """
    low = ~np.asarray(rst_n, dtype=bool)
    synchronized = np.zeros_like(low)
    synchronized[2:] = low[:-2]
    if scan_mode is not None:
        scan = np.asarray(scan_mode, dtype=bool)
        in_reset = np.where(scan, low, synchronized)
    else:
        in_reset = synchronized
    in_reset[:2] = True
    return in_reset


class Engine:
    def __init__(self, core, ring, depth=params.DEPTH, fetch="early",
                 max_swath_lines=params.MAX_SWATH_LINES):
        if fetch not in ("early", "late"):
            raise ValueError(fetch)
        self.core = core
        self.ring = ring
        self.depth = depth
        self.max_swath_lines = max_swath_lines
        self.fetch = fetch
        self.notes = []
        # A scan shift edge leaves the state of its side arbitrary. The model takes it
        # as a reset of that side, which loses all that the side holds, and the bench
        # checks the side again once a reset has acted after the shift.
        shift = np.asarray(core.scan_en, dtype=bool)
        self.core_reset = reset_edges(core.rst_n, core.scan_mode) | shift
        lines = np.minimum(core_line_at_ring_edge(np.arange(len(ring))), len(core) - 1)
        ring_scan = np.asarray(core.scan_mode, dtype=bool)[lines] if len(core) else None
        self.ring_reset = reset_edges(ring.rst_n, ring_scan)
        if len(core):
            self.ring_reset |= shift[lines]

    def note(self, kind, text):
        self.notes.append((kind, text))

    # ring rule path

    def shadow_timeline(self):
        ring = self.ring
        chain = 0
        shadow = 0
        times = [-1]
        values = [0]
        for edge in range(len(ring)):
            if self.ring_reset[edge]:
                chain = 0
                new_shadow = 0
            else:
                new_shadow = chain & RULE_MASK if ring.update[edge] else shadow
                if ring.shift[edge]:
                    chain = ((chain << 1) | int(ring.sin[edge])) & params.CHAIN_MASK
            if new_shadow != shadow:
                times.append(ring_time(edge))
                values.append(new_shadow)
                shadow = new_shadow
        self.shadow_times = np.array(times)
        self.shadow_values = values

    def shadow_at(self, time):
        index = int(np.searchsorted(self.shadow_times, time, side="right")) - 1
        return self.shadow_values[index]

    def ring_reset_between(self, start, stop):
        first = max(0, -(-(start - 37) // 100))
        last = min(len(self.ring) - 1, (stop - 37) // 100)
        if last < first:
            return False
        return bool(self.ring_reset[first:last + 1].any())

    def ring_held_across(self, time):
        """First ring edge out of reset, when the ring is in reset on both sides of a time."""
        before = first_ring_edge_after(time) - 1
        if before < 0 or before + 1 >= len(self.ring):
            return None
        if not (self.ring_reset[before] and self.ring_reset[before + 1]):
            return None
        release = before + 1
        while release < len(self.ring) and self.ring_reset[release]:
            release += 1
        return release

    def fetch_copy(self, edge, time, running_end=None):
        """Shadow copied by the fetch of the TUSER at a time, and when the fetch may end.

        A fetch that meets a running one, whose window ends at running_end, starts
        when that one has ended.
        """
        stop = time if running_end is None else max(time, running_end)

        # The ring side answers only once it leaves reset.
        release = self.ring_held_across(time)
        if release is None:
            start = time
            meets_reset = self.ring_reset_between(time - 100, stop + FETCH_WINDOW)
        else:
            start = ring_time(release)
            stop = max(stop, start)
            meets_reset = self.ring_reset_between(start + 1, stop + FETCH_WINDOW)
        if meets_reset:
            self.note("fetch", f"ring reset meets the rule fetch of core edge {edge}")
        early = self.shadow_at(start)
        late = self.shadow_at(stop + FETCH_WINDOW)
        if early != late:
            self.note("fetch", f"ring_update meets the rule fetch of core edge {edge}")
        fetched = RuleFields.from_bits(early if self.fetch == "early" else late)
        return fetched, (start, stop + FETCH_WINDOW)

    # framing, swaths and reports

    def frame(self):
        core = self.core
        self.reports = []
        self.framing_edges = []
        self.swaths = []
        mode = WAIT
        beat = 0
        swath = None
        pending = []
        recent = []
        ridge_fields = {}
        parity_count = 0
        active = RESET_FIELDS
        running_fetch = None
        was_reset = False

        # Every swath fetches. One that starts while a fetch may still run waits
        # for it, and the running fetch then belongs to no swath.
        def start_swath(edge, previous):
            nonlocal parity_count, running_fetch
            time = core_time(edge)
            running_end = None
            if running_fetch is not None and time < running_fetch[1]:
                running_end = running_fetch[1]
            fetched, done = self.fetch_copy(edge, time, running_end)
            running_fetch = done
            new = Swath(len(self.swaths), parity_count & 1, edge, previous, fetched, done)
            parity_count += 1
            self.swaths.append(new)
            return new

        def abort(edge):
            nonlocal mode, swath
            self.framing_edges.append(edge)
            pending.clear()
            recent.clear()
            if swath is not None:
                swath.aborted = True
            swath = None
            mode = WAIT

        def accept(edge, word, column):
            nonlocal active
            line = swath.complete
            if column == 0:
                swath.lines.append(np.zeros(params.BEATS_PER_LINE, dtype=np.uint16))
                recent.append((swath, line))
                del recent[:-(params.RECORD_ROW_DELAY + 1)]
            swath.lines[line][column] = word
            while len(pending) >= params.HELD_REPORTS:
                self.reports.append(pending.pop(0))

            # The ridge test runs on the row of the line 16 lines back and picks the rule fields of
            # that row. The records come from the row 18 lines back, with the fields of its ridge test.
            if len(recent) > params.RIDGE_ROW_DELAY:
                owner, row = recent[-1 - params.RIDGE_ROW_DELAY]
                if row == 0 and column == 0 and owner.fetched is not None:
                    time = core_time(edge)
                    first, last = owner.fetch_done
                    if last <= time:
                        active = owner.fetched
                    elif first <= time + 10 * params.RECORD_LATENCY:
                        self.note("fetch", f"the rule fetch of core edge {owner.start} ends near its row 0")
                if column == 0:
                    ridge_fields[(owner.number, row)] = active
            if len(recent) <= params.RECORD_ROW_DELAY:
                return
            owner, row = recent[-1 - params.RECORD_ROW_DELAY]
            report = Report(edge + params.RECORD_LATENCY, owner, row, column, ridge_fields[(owner.number, row)])
            if column == params.BEATS_PER_LINE - 1:
                self.reports.extend(pending)
                self.reports.append(report)
                pending.clear()
            else:
                pending.append(report)

        for edge in range(len(core)):
            if self.core_reset[edge]:
                if not was_reset:
                    while self.reports and self.reports[-1].write_edge >= edge:
                        self.reports.pop()
                    pending.clear()
                    recent.clear()
                    swath = None
                    mode = WAIT
                    parity_count = 0
                    active = RESET_FIELDS
                    running_fetch = None
                was_reset = True
                continue
            was_reset = False

            if not core.valid[edge]:
                if mode == LINE:
                    abort(edge)
                continue

            word = int(core.data[edge])
            first = bool(core.tuser[edge])
            last = bool(core.tlast[edge])
            if mode == WAIT:
                if not first:
                    continue
                if last:
                    self.framing_edges.append(edge)
                    continue
                swath = start_swath(edge, None)
                accept(edge, word, 0)
                mode, beat = LINE, 1
            elif mode == BETWEEN:
                if last or (first and swath.complete < params.MIN_SWATH_LINES):
                    abort(edge)
                    continue
                if not first and swath.complete >= self.max_swath_lines:
                    abort(edge)
                    continue
                if first:
                    swath = start_swath(edge, swath)
                accept(edge, word, 0)
                mode, beat = LINE, 1
            else:
                if first or last != (beat == params.BEATS_PER_LINE - 1):
                    abort(edge)
                    continue
                accept(edge, word, beat)
                if beat == params.BEATS_PER_LINE - 1:
                    swath.complete += 1
                    mode = BETWEEN
                else:
                    beat += 1

    # record contents

    def swath_planes(self, swath):
        words = np.array(swath.lines, dtype=np.uint16)
        bits = (words[:, :, None] >> np.arange(16, dtype=np.uint16)) & 1
        image = bits.reshape(len(swath.lines), params.LINE_PIXELS).astype(bool)
        vertical = vertical_distance(image, self.depth)
        city, chess = city_chess(image, vertical, self.depth)
        width = city + chess
        return image, width, ridge_planes(image, width)

    def row_records(self, planes, row, fields):
        image, width, tests = planes
        min_width, nominal, nick_tol, min_space, set_index = fields.column_limits()
        row_tests = Planes(*(plane[row:row + 1] for plane in tests))
        flags = class_flags(image[row:row + 1], width[row:row + 1], row_tests,
                            min_width, nominal, nick_tol, min_space)[:, 0]
        return beat_masks(flags), set_index[::params.PIXELS_PER_BEAT]

    def build_writes(self):
        planes = {}
        rows = {}
        self.writes = {}
        for report in self.reports:
            swath = report.swath
            if swath.number not in planes:
                planes[swath.number] = self.swath_planes(swath)
            key = (swath.number, report.row, report.fields)
            if key not in rows:
                rows[key] = self.row_records(planes[swath.number], report.row, report.fields)
            masks, set_index = rows[key]
            records = []
            for number in range(params.CLASSES):
                mask = int(masks[number, report.beat])
                if not (report.fields.enables >> number & 1) or mask == 0:
                    continue
                record = (swath.parity << 47 | int(set_index[report.beat]) << 45 | number << 42
                          | (report.row & params.LINE_MASK) << 26 | report.beat << 16 | mask)
                records.append((number, record))
            if records:
                self.writes[report.write_edge] = records

    # record queue and counters

    def run_queue(self):
        core = self.core
        queue = deque()
        counters = [0] * params.COUNTERS
        history = np.zeros((len(core), params.COUNTERS), dtype=np.int64)
        framing = {}
        for edge in self.framing_edges:
            framing[edge] = framing.get(edge, 0) + 1
        sequence = 0
        self.records = []
        self.dropped = []
        self.last_pop_edge = -1
        self.peak_occupancy = 0
        for edge in range(len(core)):
            if self.core_reset[edge]:
                # The record on the port still leaves at the edge where the reset acts,
                # because TVALID falls only after that edge.
                first_reset_edge = edge > 0 and not self.core_reset[edge - 1]
                if first_reset_edge and queue and core.tready[edge]:
                    self.records.append(queue.popleft())
                    self.last_pop_edge = edge
                queue.clear()
                counters = [0] * params.COUNTERS
                sequence = 0
                continue

            held = len(queue)
            if held and core.tready[edge]:
                self.records.append(queue.popleft())
                self.last_pop_edge = edge

            for index, (number, record) in enumerate(self.writes.get(edge, ())):
                word = sequence << 48 | record
                sequence = (sequence + 1) & params.SEQ_MASK
                counters[number] = (counters[number] + 1) & params.COUNTER_MASK
                if index < params.QUEUE_DEPTH - held:
                    queue.append(word)
                else:
                    counters[params.OVERFLOW] = (counters[params.OVERFLOW] + 1) & params.COUNTER_MASK
                    self.dropped.append(word)

            if edge in framing:
                counters[params.FRAMING] = (counters[params.FRAMING] + framing[edge]) & params.COUNTER_MASK
            self.peak_occupancy = max(self.peak_occupancy, len(queue))
            history[edge] = counters
        self.counter_history = history
        self.queue_left = len(queue)

    def counters_after(self, edge):
        if edge < 0:
            return [0] * params.COUNTERS
        edge = min(edge, len(self.core) - 1)
        return [int(value) for value in self.counter_history[edge]]

    def counters_before(self, time):
        return self.counters_after(last_core_edge_before(time))

    def core_reset_during(self, start, stop):
        first = max(0, -(-(start - 5) // 10))
        last = min(len(self.core) - 1, (stop - 5) // 10)
        if last < first:
            return False
        return bool(self.core_reset[first:last + 1].any())

    def core_reset_throughout(self, start, stop):
        first = max(0, -(-(start - 5) // 10))
        last = min(len(self.core) - 1, (stop - 5) // 10)
        return bool(self.core_reset[first:last + 1].all())

    def core_leaves_reset_after(self, time):
        edge = max(0, last_core_edge_before(time) + 1)
        while edge < len(self.core) and self.core_reset[edge]:
            edge += 1
        return core_time(edge)

    # ring chain, snapshots and status reads

    def run_ring(self):
        ring = self.ring
        chain = 0
        unsure = 0
        bounds = None
        handshake = None
        read_end = -1
        self.status = []
        for edge in range(len(ring)):
            if self.ring_reset[edge]:
                if ring.read[edge] or edge <= read_end:
                    raise ModelError(f"status read meets a ring reset at ring edge {edge}")
                chain = 0
                unsure = 0
                bounds = None
                handshake = None
                continue

            if ring.read[edge] and edge > read_end:
                read_end = edge + params.CHAIN_BITS - 1
                window = slice(edge, read_end + 1)
                if read_end >= len(ring) or not ring.read[window].all() or not ring.shift[window].all():
                    raise ModelError(f"status read at ring edge {edge} is not 342 shifts")
                if ring.capture[window].any() or ring.update[window].any():
                    raise ModelError(f"status read at ring edge {edge} meets a capture or update")
                self.status.append(self.read_chain(edge, chain, unsure, bounds))

            # A capture while the handshake runs clears the fresh bit and starts nothing.
            # Before the load that leaves the load alone, after it the fresh bit stays clear.
            if ring.capture[edge]:
                if ring.shift[edge]:
                    raise ModelError(f"capture and shift in one ring cycle at ring edge {edge}")
                chain &= ~(1 << params.FRESH_BIT)
                if handshake is not None and edge < handshake.idle:
                    before_load = handshake.load is not None and edge < handshake.load[0]
                    if not (before_load and handshake.armed):
                        self.note("snapshot", f"capture at ring edge {edge} meets the end of a handshake")
                else:
                    handshake = self.start_snapshot(edge)

            # A shift before the acknowledge can arrive cancels the load.
            if ring.shift[edge]:
                chain = ((chain << 1) | int(ring.sin[edge])) & params.CHAIN_MASK
                unsure = (unsure << 1) & params.CHAIN_MASK
                bounds = None
                if handshake is not None and handshake.armed:
                    if edge >= handshake.load[0]:
                        self.note("snapshot", f"shift at ring edge {edge} races the snapshot load")
                    handshake.armed = False

            if handshake is not None and handshake.armed and edge == handshake.load[1]:
                handshake.armed = False
                chain, unsure, bounds = self.load_snapshot(chain, unsure, handshake.bounds)

    def start_snapshot(self, edge):
        time = ring_time(edge)

        # A core out of reset at every edge that may take the snapshot has answered, and a
        # core reset after that leaves the snapshot and the acknowledge alone.
        first = last_core_edge_before(time) + 1
        if not self.core_reset_during(time, core_time(first + SNAPSHOT_TAKE_EDGES - 1)):
            low = self.counters_after(first - 1)
            high = self.counters_after(first + SNAPSHOT_TAKE_EDGES - 2)
            load = (edge + SNAPSHOT_LOAD_FIRST, edge + SNAPSHOT_LOAD_LAST)
            return Handshake(load, edge + SNAPSHOT_IDLE, True, list(zip(low, high)))

        # A capture in a core reset is answered only once the core leaves it, so it
        # loads nothing when the read starts first.
        first_shift = edge + 1
        while first_shift < len(self.ring) and not self.ring.shift[first_shift]:
            first_shift += 1
        if self.core_reset_throughout(time, ring_time(first_shift) + 100):
            leave = self.core_leaves_reset_after(time)
            return Handshake(None, first_ring_edge_after(leave) + SNAPSHOT_IDLE, False)
        self.note("snapshot", f"capture at ring edge {edge} meets a core reset edge")
        return Handshake(None, edge + SNAPSHOT_IDLE, False)

    def load_snapshot(self, chain, unsure, load_bounds):
        for index, (low, high) in enumerate(load_bounds):
            shift = params.COUNTER_LSB[index]
            chain &= ~(params.COUNTER_MASK << shift)
            chain |= low << shift
            if low != high:
                unsure |= params.COUNTER_MASK << shift
        chain |= 1 << params.FRESH_BIT
        return chain, unsure, list(load_bounds)

    def read_chain(self, edge, chain, unsure, bounds):
        if bounds is None:
            if unsure:
                raise ModelError(f"status read at ring edge {edge} shows a shifted snapshot")
            bounds = []
            for shift in params.COUNTER_LSB:
                value = chain >> shift & params.COUNTER_MASK
                bounds.append((value, value))
        return StatusRead(edge, chain >> params.FRESH_BIT & 1, list(bounds), chain & RULE_MASK)

    def run(self):
        self.shadow_timeline()
        self.frame()
        self.build_writes()
        self.run_queue()
        self.run_ring()
        final = [int(value) for value in self.counter_history[-1]] if len(self.core) else []
        return Result(
            records=self.records,
            dropped=self.dropped,
            status=self.status,
            counters=final,
            notes=self.notes,
            framing_edges=self.framing_edges,
            last_pop_edge=self.last_pop_edge,
            queue_left=self.queue_left,
            peak_occupancy=self.peak_occupancy,
            swaths=self.swaths,
        )


def run(core, ring, depth=params.DEPTH, fetch="early"):
    return Engine(core, ring, depth, fetch).run()
