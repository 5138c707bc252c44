"""Test case generator"""

import argparse
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import params
from .engine import core_time, first_ring_edge_after, ring_time, run
from . import images
from .images import Canvas, blobs, checked_shapes, edge_lines, narrow_beats, pack, shapes, substrate
from .rules import RuleFields, RuleSet
from .stimulus import Core, Ring

BEATS = params.BEATS_PER_LINE
FETCH_CLEARANCE = 5000

# The workload run also gives the fast grade's power at a core period of 0.833 ns, where
# the core reaches its first TUSER in 0.833 of the time while the ring keeps its own. Its
# first TUSER therefore waits until the rule fields are committed at either period.
FAST_GRADE_CLEARANCE = 15000
CASE_LIMIT = 50000
WIDE_TRACE = 28
WIDE_CLEARANCE = 20
SCAN_MODE_BEAT = 10
FETCH_RESET_BEAT = 30
FETCH_RESET_END = 36
GAP_BEAT = 499
TUSER_BEAT = 700
SHORT_TLAST_BEAT = 1022
SHAPES_COLUMN = 1100
PAUSED_SHIFT_REST = 192
PAUSED_RESET = 1700
SCAN_SETTLE = 4
SCAN_SHIFT = 64
SCAN_RESET = 10
SCAN_RING_RESET = 3
RESET_SHIFT_BITS = 40
POWER_LINES = 20

# rows of the swaths, where the records of a row leave 18 lines after it
DELAY = params.RECORD_ROW_DELAY
WORKLOAD_ROWS = 22

# The first bands swath is 18 rows, the height of the tip shapes.
BANDS_ROWS = 18
TIP_COLUMN = 12 * params.BEATS_PER_BAND * params.PIXELS_PER_BEAT - 24
SLOT_COLUMN = 13 * params.BEATS_PER_BAND * params.PIXELS_PER_BEAT

# The checked shapes lie in band 9, which takes rule set 1 in the workload and the first bands set.
CHECKED_COLUMN = 9 * params.BEATS_PER_BAND * params.PIXELS_PER_BEAT + 100

# rule fields of the cases
WORKLOAD_FIELDS = RuleFields(
    sets=(RuleSet(4, 8, 3, 4), RuleSet(5, 9, 3, 5), RuleSet(3, 7, 2, 3), RuleSet(4, 10, 4, 6)),
    enables=0b11111,
    band_map=(0, 1, 2, 3, 0, 2, 1, 3, 0, 1, 2, 3, 2, 0, 3, 1),
)
BANDS_FIRST = RuleFields(
    sets=(RuleSet(5, 8, 2, 4), RuleSet(7, 12, 3, 6), RuleSet(3, 6, 1, 8), RuleSet(31, 9, 3, 1)),
    enables=0b01101,
    band_map=(0, 1, 2, 0, 2, 2, 1, 0, 1, 1, 0, 0, 2, 3, 3, 3),
)
BANDS_SECOND = RuleFields(
    sets=(RuleSet(6, 10, 1, 5), RuleSet(4, 7, 2, 7), RuleSet(8, 13, 3, 4), RuleSet(3, 9, 4, 9)),
    enables=0b10110,
    band_map=(3, 2, 1, 0, 0, 0, 1, 1, 2, 2, 3, 3, 0, 1, 2, 3),
)
RING_SECOND = RuleFields(
    sets=(RuleSet(6, 9, 2, 6), RuleSet(4, 8, 1, 5), RuleSet(5, 11, 3, 4), RuleSet(0, 0, 0, 0)),
    enables=0b11011,
    band_map=(0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2, 0),
)
RING_THIRD = RuleFields(
    sets=RING_SECOND.sets[:3] + (RuleSet(17, 23, 5, 11),),
    enables=RING_SECOND.enables,
    band_map=RING_SECOND.band_map,
)

# Sets that the framing cases commit between swaths. Each differs from WORKLOAD_FIELDS
# in its enables and band map, so a swath checked with the set before shows in its records.
SHORT_SECOND = RuleFields(
    sets=(RuleSet(6, 10, 2, 5), RuleSet(3, 8, 2, 4), RuleSet(5, 9, 3, 6), RuleSet(4, 7, 1, 3)),
    enables=0b10110,
    band_map=(3, 2, 1, 0) * 4,
)
GAP_SECOND = RuleFields(
    sets=(RuleSet(5, 9, 2, 5), RuleSet(6, 11, 3, 4), RuleSet(4, 8, 2, 6), RuleSet(3, 6, 1, 3)),
    enables=0b01011,
    band_map=(1, 3, 0, 2) * 4,
)
GAP_THIRD = RuleFields(
    sets=(RuleSet(4, 7, 1, 4), RuleSet(5, 10, 3, 5), RuleSet(6, 9, 2, 3), RuleSet(3, 8, 2, 6)),
    enables=0b10101,
    band_map=(2, 0, 3, 1) * 4,
)
RING_MARKS = (
    (0x0a5a0001, 0x0a5a0002, 0x0a5a0003, 0x0a5a0004, 0x0a5a0005, 0x0a5a0006, 0x0a5a0007),
    (0x0b6b0001, 0x0b6b0002, 0x0b6b0003, 0x0b6b0004, 0x0b6b0005, 0x0b6b0006, 0x0b6b0007),
    (0x0c7c0001, 0x0c7c0002, 0x0c7c0003, 0x0c7c0004, 0x0c7c0005, 0x0c7c0006, 0x0c7c0007),
)


def chain_vector(fields, counters=(0,) * params.COUNTERS, fresh=0):
    vector = fields.to_bits() | fresh << params.FRESH_BIT
    for lsb, value in zip(params.COUNTER_LSB, counters):
        vector |= (value & params.COUNTER_MASK) << lsb
    return vector


class Scenario:
    def __init__(self, name, fields, seed, load=True):
        self.name = name
        self.fields = fields
        self.rng = np.random.default_rng(seed)
        self.core = Core()
        self.ring = Ring()
        self.updates = []
        self.free_updates = []
        self.free_fetches = False
        self.no_overflow = False
        self.claims = []

        # reset both sides, then load and commit the first rule fields
        self.core.reset(8)
        self.ring.reset(8)
        self.ring.idle(4)
        if load:
            self.ring.shift_in(chain_vector(fields))
            self.commit()

    def commit(self):
        self.ring.update_now()
        self.updates.append(self.ring.now - 1)

    def clear_fetch(self, clearance=FETCH_CLEARANCE):
        """Idle the core until a TUSER is far enough from the last ring_update."""
        clear = ring_time(self.updates[-1]) + clearance
        self.core.idle_until(-(-(clear - 5) // 10))

    def swath(self, words, gaps=None, first=True, **last_line):
        """Send rows as one swath, or go on with the current one. Keyword arguments change its last line."""
        for index, row in enumerate(words):
            options = last_line if index == len(words) - 1 else {}
            self.core.line(row, tuser=first and index == 0, **options)
            if gaps is not None:
                self.core.idle(int(gaps[index]))

    def status_read(self, vector, captures=1):
        """Capture, wait ten ring cycles and read the whole chain back."""
        for _ in range(captures):
            self.ring.capture_now()
        self.ring.idle(10 - captures)
        self.ring.shift_in(vector, read=True)

    def early_read(self, vector):
        """Capture and read the chain back at once, before the snapshot can load."""
        self.ring.capture_now()
        self.ring.shift_in(vector, read=True)

    def reset_during_snapshot(self, vector, reset_cycles):
        """Capture at ring edge j, reset the core from between ring edges j + 1 and j + 2, read from j + 12.

        The core has taken the snapshot by then, and the ring side has not yet seen the
        acknowledge, so the reset must leave both alone.
        """
        self.ring.idle_until_after_core(self.core.now + 200)
        capture = self.ring.now
        self.ring.capture_now()
        self.core.idle_until(10 * capture + 16)
        self.core.reset(reset_cycles)
        self.ring.idle(11)
        self.ring.shift_in(vector, read=True)

    def scan_shift(self, cycles):
        """Shift for a number of core edges in scan_mode with random inputs, then reset both sides.

        Every port that the shift leaves free takes random values: TDATA, TVALID and
        TREADY, ring_shift and ring_sin, and scan_in. A shift edge leaves the state of
        its side arbitrary, so both resets follow at once, in scan_mode, where each acts
        at the first edge that sees it low, and the rule fields are loaded again.
        """
        self.core.scan_mode(True)
        self.core.idle(SCAN_SETTLE)
        start = self.core.now
        first_ring = -(-(start - 4) // 10)
        if self.ring.now > first_ring:
            raise RuntimeError(f"{self.name}: the ring runs past the scan shift at core edge {start}")
        self.ring.idle(first_ring - self.ring.now)

        for _ in range(cycles):
            self.core.cycle(self.rng.integers(1 << 16), valid=self.rng.random() < 0.5, scan_en=True,
                            scan_in=self.rng.integers(1 << 8))
            if self.rng.random() < 0.5:
                self.core.tready_low(self.core.now - 1, self.core.now)
        end = self.core.now
        for _ in range(-(-(end - 4) // 10) - first_ring):
            self.ring.cycle(sin=self.rng.integers(2), shift=self.rng.random() < 0.5)

        # both resets at the first edge after the shift, then scan_mode falls once both
        # have been high for two edges of their clocks
        self.core.reset(SCAN_RESET)
        self.ring.reset(SCAN_RING_RESET)
        self.ring.idle(2)
        self.core.idle_until(max(self.core.now + 2, core_edge_after_ring(self.ring.now)))
        self.core.scan_mode(False)
        self.core.idle(2)
        self.ring.idle_until_after_core(self.core.now)
        self.ring.shift_in(chain_vector(self.fields))
        self.commit()
        return start, end

    def aborted_tuser(self, row):
        """Send beats 0 and 1 of a line with TUSER, then drop TVALID for one cycle."""
        start = self.core.now
        self.core.line(row, tuser=True, last_beat=1, tlast_beat=None)
        self.core.idle(1)
        return start

    def finish(self):
        settle = self.core.now + params.RECORD_LATENCY + 20
        self.ring.idle_until_after_core(settle)
        self.status_read(chain_vector(self.fields))
        self.ring.idle(2)
        ring_cycles = self.ring.now
        cycles = (ring_time(ring_cycles - 1) - 5) // 10 + 20
        cycles = max(cycles, self.core.now + 20)
        return ring_cycles, cycles


def check_spacing(scenario, core):
    """Keep every ring_update away from every TUSER beat."""
    tuser_edges = np.flatnonzero(core.valid & core.tuser)
    for update in scenario.updates:
        gaps = np.abs(core_time(tuser_edges) - ring_time(update))
        if gaps.size and gaps.min() < FETCH_CLEARANCE and update not in scenario.free_updates:
            raise RuntimeError(f"{scenario.name}: ring_update at ring edge {update} is near a TUSER")


def check_scan_mode(scenario, core):
    """Change scan_mode only where both resets have settled, and shift only in scan_mode.

    A shift must be followed at once by both resets, so that no edge of either side
    acts on the state that the shift leaves.
    """
    changes = np.flatnonzero(core.scan_mode[1:] != core.scan_mode[:-1]) + 1
    for edge in changes:
        if not core.rst_n[max(0, edge - 2):edge + 1].all() or core.scan_en[max(0, edge - 2):edge + 1].any():
            raise RuntimeError(f"{scenario.name}: scan_mode changes at core edge {edge} near a core reset or shift")
        ring_edge = first_ring_edge_after(core_time(edge))
        if not all(scenario.ring.rst_n[max(0, ring_edge - 3):ring_edge + 1]):
            raise RuntimeError(f"{scenario.name}: scan_mode changes at core edge {edge} near a ring reset")
    if (core.scan_en & ~core.scan_mode).any():
        raise RuntimeError(f"{scenario.name}: scan_en is high outside scan_mode")
    ends = np.flatnonzero(core.scan_en[:-1] & ~core.scan_en[1:]) + 1
    for edge in ends:
        ring_edge = -(-(edge - 4) // 10)
        if core.rst_n[edge] or ring_edge >= len(scenario.ring.rst_n) or scenario.ring.rst_n[ring_edge]:
            raise RuntimeError(f"{scenario.name}: the shift that ends at core edge {edge} is not followed by both resets")
    if len(core.scan_en) and core.scan_en[-1]:
        raise RuntimeError(f"{scenario.name}: the case ends in a shift")


# shapes that a case claims to hold

@dataclass
class ShapeClaim:
    parity: int
    rows: int
    fields: RuleFields
    edges: bool = False


def record_flags(words, parity, rows):
    """Flags of the five classes in the first rows of the swaths of one parity, from their records."""
    flags = np.zeros((params.CLASSES, rows, params.LINE_PIXELS), dtype=bool)
    bits = np.arange(params.PIXELS_PER_BEAT)
    for word in words:
        line = word >> 26 & params.LINE_MASK
        if word >> 47 & 1 != parity or line >= rows:
            continue
        column = (word >> 16 & 0x3FF) * params.PIXELS_PER_BEAT
        flags[word >> 42 & 7, line, column + bits] |= (word & params.LINE_MASK) >> bits & 1 == 1
    return flags


def sized_classes(width, limits, enables):
    """Width classes that a copper ridge of this width falls in."""
    classes = set()
    if width < limits.min_width:
        classes.add(0)
    if width + limits.nick_tol < limits.nominal:
        classes.add(1)
    return {number for number in classes if enables >> number & 1}


def check_claim(claim, flags):
    """Return what the records fail to show of the checked shapes."""
    band = CHECKED_COLUMN // (params.PIXELS_PER_BEAT * params.BEATS_PER_BAND)
    limits = claim.fields.sets[claim.fields.band_map[band]]
    enables = claim.fields.enables
    rows = claim.rows
    misses = []

    def area(number, top, bottom, left, right, x0=CHECKED_COLUMN):
        return flags[number, max(0, top):min(rows, bottom), x0 + left:x0 + right]

    def expect(condition, text):
        if not condition:
            misses.append(text)

    def flagged(number, *window):
        return not enables >> number & 1 or area(number, *window).any()

    def clear(number, *window):
        return not enables >> number & 1 or not area(number, *window).any()

    def only_tips(top, bottom, left, right, tips):
        found = {(int(row) + max(0, top), int(column) + left) for row, column in np.argwhere(area(3, top, bottom, left, right))}
        return not enables >> 3 & 1 or found <= set(tips)

    # line ends, at most one end point per corner at the tip, and no width call where the line is wide enough
    for x, width in images.line_ends():
        tips = ((images.END_ROW, x), (images.END_ROW, x + width - 1))
        expect(only_tips(0, rows, x - 1, x + width + 1, tips), f"end points off the tips of the line end {width} wide")
        for number in {0, 1} - sized_classes(width + width % 2, limits, enables):
            expect(clear(number, 0, rows, x, x + width), f"class {number} on the line {width} wide")

    # convex corners of the plane, and the notch in its edge
    plane, top = images.CORNER_PLANE, images.CORNER_ROW
    last = plane + images.CORNER_PLANE_WIDTH - 1
    for left, tip in ((plane, plane), (last - 14, last)):
        expect(only_tips(top, top + 15, left, left + 15, [(top, tip)]), f"end points off the corner at column {tip}")
        for number in (0, 1):
            expect(clear(number, top, top + 15, left, left + 15), f"class {number} in the corner at column {tip}")
    if images.NOTCH_WIDTH < limits.min_space:
        expect(flagged(2, top - 2, top + images.NOTCH_DEPTH, images.NOTCH, images.NOTCH + images.NOTCH_WIDTH),
               "no class 2 at the notch")

    # spurs off the line 10 pixels wide
    spur = images.SPUR_LINE
    if limits.min_width > 4:
        expect(flagged(0, images.SPUR_ROW, images.SPUR_ROW + 3, spur + 6, spur + 12), "no class 0 at the short spur")
    for number in sized_classes(2, limits, enables):
        long_spur = area(number, images.LONG_SPUR_ROW, images.LONG_SPUR_ROW + 2, spur - images.LONG_SPUR + 1, spur)
        expect(long_spur.any(axis=0).all(), f"class {number} missing along the long spur")

    # branch points, each a junction with no end point round it
    for name, row, column, size in (("crossing", images.CROSS_ROW, images.CROSS_LINE, 3),
                                    ("tee", images.TEE_ROW, images.TEE_STEM, 4)):
        expect(flagged(4, row, row + size, column, column + size), f"no junction at the {name}")
        expect(clear(3, row - 4, row + size + 4, column - 4, column + size + 4), f"end points round the {name}")

    # narrow line, necks and specks
    for number in sized_classes(2, limits, enables):
        narrow = area(number, 0, rows, images.NARROW_LINE, images.NARROW_LINE + 2)
        expect(narrow.any(axis=1).all(), f"class {number} missing in a row of the narrow line")
    for row, height, width in ((images.NECK_ROW, 3, 4), (images.THIN_NECK_ROW, 2, 2)):
        left = images.NECK_LINE + 5 - width // 2
        for number in sized_classes(width, limits, enables):
            neck = area(number, row, row + height, left, left + width)
            expect(neck.any(axis=1).all(), f"class {number} missing in a row of the neck {width} wide")
    for x, y, size in images.SPECKS:
        if size > 1:
            for number in sized_classes(2 * size - 2, limits, enables):
                expect(flagged(number, y, y + size, x, x + size), f"class {number} missing at the speck {size} wide")

    # a nick 4 deep in a line 8 wide, and one of a pixel in a line 10 wide
    nick = images.NICK_LINE
    for number in sized_classes(4, limits, enables):
        expect(flagged(number, images.DEEP_NICK_ROW, images.DEEP_NICK_ROW + 2, nick, nick + 4),
               f"no class {number} at the deep nick")
    nick = images.SMALL_NICK_LINE
    for number in {0, 1} - sized_classes(9, limits, enables):
        expect(clear(number, images.NICK_ROW - 2, images.NICK_ROW + 3, nick, nick + 10),
               f"class {number} at the nick of one pixel")

    # necks in the first and last rows, where the line crosses the swath's edges
    neck = images.EDGE_NECK_LINE
    for number in sized_classes(4, limits, enables):
        for row in (0, rows - 1):
            expect(flagged(number, row, row + 1, neck + 3, neck + 7), f"no class {number} at the neck in row {row}")

    # lines that run off the first and last columns
    if claim.edges:
        for x in (0, params.LINE_PIXELS - 1):
            edge_limits = claim.fields.sets[claim.fields.band_map[x // (params.PIXELS_PER_BEAT * params.BEATS_PER_BAND)]]
            expect(clear(3, 0, rows, x, x + 1, 0), f"end point in column {x}")
            for width, row in ((4, images.EDGE_LINE_ROW + 1), (4, images.EDGE_NECK_ROW + 4)):
                for number in sized_classes(width, edge_limits, enables):
                    expect(flagged(number, row, row + 1, x, x + 1, 0), f"no class {number} in column {x} at row {row}")
    return misses


def check_claims(scenario, result):
    words = result.records + result.dropped
    for claim in scenario.claims:
        misses = check_claim(claim, record_flags(words, claim.parity, claim.rows))
        if misses:
            raise RuntimeError(f"{scenario.name}: the records lack shapes: " + ", ".join(misses))


def simulate(scenario):
    ring_cycles, cycles = scenario.finish()

    # run long first to find the last record leaving, then cut the case there
    trial = scenario.core.stream(cycles + 4000)
    ring = scenario.ring.stream(ring_cycles)
    result = run(trial, ring)
    if result.queue_left:
        raise RuntimeError(f"{scenario.name}: {result.queue_left} records never leave")
    cycles = max(cycles, result.last_pop_edge + 16)
    core = scenario.core.stream(cycles)
    check_spacing(scenario, core)
    check_scan_mode(scenario, core)

    result = run(core, ring)
    fetch_notes = [text for kind, text in result.notes if kind == "fetch"]
    other_notes = [text for kind, text in result.notes if kind != "fetch"]
    if other_notes or (fetch_notes and not (scenario.free_updates or scenario.free_fetches)):
        raise RuntimeError(f"{scenario.name}: outcome depends on free timing: {result.notes}")
    if fetch_notes:
        late = run(core, ring, fetch="late")
        if late.records != result.records or late.status != result.status:
            raise RuntimeError(f"{scenario.name}: a free fetch outcome changes the records")
    if result.queue_left or result.last_pop_edge > cycles - 8:
        raise RuntimeError(f"{scenario.name}: records are not drained")
    if scenario.no_overflow and result.dropped:
        raise RuntimeError(f"{scenario.name}: {len(result.dropped)} records are dropped")
    check_claims(scenario, result)
    return core, ring, result


# cases

def place_checked(image, rows=slice(None)):
    """Draw the checked shapes at CHECKED_COLUMN in the given rows, which must be one swath's."""
    block = image[rows, CHECKED_COLUMN:CHECKED_COLUMN + images.CHECKED_WIDTH]
    block[:] = checked_shapes(block.shape[0])


def workload_image():
    """22 checked rows with clear edge rows and the checked shapes, then 18 rows of flush content."""
    rng = np.random.default_rng(6)
    checked = substrate(WORKLOAD_ROWS, rng, narrow_column=40, margin=2, crossings=6)
    place_checked(checked)
    canvas = Canvas(WORKLOAD_ROWS)
    canvas.image = checked
    edge_lines(canvas)
    return np.vstack([pack(checked), pack(substrate(DELAY, rng))])


def case_workload():
    s = Scenario("workload", WORKLOAD_FIELDS, 101)
    s.no_overflow = True
    words = workload_image()
    s.clear_fetch(FAST_GRADE_CLEARANCE)
    s.swath(words[:WORKLOAD_ROWS])
    s.swath(words[WORKLOAD_ROWS:])
    s.claims.append(ShapeClaim(0, WORKLOAD_ROWS, WORKLOAD_FIELDS, edges=True))
    return s


def case_full():
    s = Scenario("full", WORKLOAD_FIELDS, 102)
    s.no_overflow = True
    words = workload_image()
    s.clear_fetch()
    s.power_window = (s.core.now, POWER_LINES * BEATS)
    s.swath(words[:POWER_LINES])
    return s


def case_half():
    s = Scenario("half", WORKLOAD_FIELDS, 102)
    s.no_overflow = True
    words = workload_image()
    s.clear_fetch()
    s.power_window = (s.core.now, 2 * POWER_LINES * BEATS)
    s.swath(words[:POWER_LINES], gaps=[BEATS] * POWER_LINES)
    return s


def case_idle():
    s = Scenario("idle", WORKLOAD_FIELDS, 103)
    s.clear_fetch()

    # Start the window one line after the rule fetch clearance and end it one line before the counter read.
    s.power_window = (s.core.now + BEATS, POWER_LINES * BEATS)
    s.core.idle((POWER_LINES + 2) * BEATS)
    return s


def wide_trace(swaths, swath, column, width=WIDE_TRACE):
    """A copper trace through every row of one swath, with space around it in every swath.

    The next swath has space below the trace, which the down distance of the drained
    rows must not see. In a swath of 16 lines, rows 6 and 7 would see it at 10 rows.
    Which pixels of a beat show that in their classes depends on the trace's width and
    offset in the beat, so the first swath has four traces, which cover every pixel.
    """
    for image in swaths:
        image[:, column - WIDE_CLEARANCE:column + width + WIDE_CLEARANCE] = False
    swaths[swath][:, column:column + width] = True


def case_drain():
    s = Scenario("drain", WORKLOAD_FIELDS, 104)
    swaths = [substrate(rows, s.rng, narrow_column=1000, margin=2, crossings=6) for rows in (16, 16, DELAY + 1)]
    for column, width in ((5802, 25), (5901, 25), (6000, WIDE_TRACE), (6100, WIDE_TRACE)):
        wide_trace(swaths, 0, column, width)
    wide_trace(swaths, 1, 9000)

    # Lines 3 and 4 wide in band 9 end at the bottom of the first swath with space below.
    # Their last row keeps its class 0 only while the down distance ignores the next swath.
    wide_trace(swaths, 0, CHECKED_COLUMN, width=3)
    wide_trace(swaths, 0, CHECKED_COLUMN + 50, width=4)
    words = np.vstack([pack(image) for image in swaths])
    s.clear_fetch()
    first = s.core.now
    s.swath(words[:16])
    second = s.core.now
    s.swath(words[16:32])
    s.core.idle(100)
    third = s.core.now

    # The first two lines of the third swath carry the last two rows of the first, and
    # its last line carries its own row 0.
    s.swath(words[32:])

    # Hold the ring in reset from before the second TUSER to after the third. The second
    # swath's fetch then ends after its row 0 and is dropped, so the second swath keeps
    # the first swath's set. The third swath's fetch waits for the second's and returns
    # R0, so its row 0 gives no record.
    s.ring.idle_until_after_core(second - 300)
    if core_time(first) + FETCH_CLEARANCE > ring_time(s.ring.now):
        raise RuntimeError("drain: the ring reset meets the first fetch")
    s.ring.reset_until_after_core(third + 2000)
    return s


def framed_words(rows, rng, narrow_column, beats):
    """Substrate with narrow lines in the beats around a framing error."""
    canvas = Canvas(rows)
    canvas.image = substrate(rows, rng, narrow_column=narrow_column)
    narrow_beats(canvas, beats)
    return pack(canvas.image)


def case_framing_gap():
    s = Scenario("framing_gap", WORKLOAD_FIELDS, 105)
    words = framed_words(83, s.rng, 3000, range(GAP_BEAT - 4, GAP_BEAT + 4))
    s.clear_fetch()

    # TUSER on the third line of a draining swath ends the drain
    s.swath(words[:16])
    s.swath(words[16:18])
    s.core.line(words[18], tuser=True, last_beat=63)

    # One idle cycle after beat 499 of the second line of the next swath, which carries
    # row 1 of the swath before it. Beats 498 and 499 of that row are cancelled.
    s.swath(words[19:19 + DELAY])
    s.swath(words[37:39], gap_after=GAP_BEAT)

    # TLAST missing on beat 1023, then a good TUSER. Commit the second set during the
    # broken swath, at least 700 ns before the good TUSER.
    missing = s.core.now
    s.swath(words[39:41], tlast_beat=None)
    s.ring.idle_until_after_core(missing - 3000)
    s.ring.shift_in(chain_vector(GAP_SECOND))
    s.ring.idle_until_after_core(missing + 1000)
    s.commit()
    if ring_time(s.updates[-1]) + 7000 > core_time(s.core.now):
        raise RuntimeError("framing_gap: the second set comes late")

    # The good TUSER's line breaks after beat 1, and the next TUSER comes three edges
    # after it, while the aborted swath's fetch still runs. That swath must still fetch
    # the second set.
    s.aborted_tuser(words[41])
    s.swath(words[42:62])

    # Commit the third set 40 to 50 ns after another aborted TUSER, and start the next
    # swath 20 to 30 ns after the update. It must fetch the third set.
    s.ring.idle_until_after_core(s.core.now - 10000)
    s.ring.shift_in(chain_vector(GAP_THIRD))
    aborted = s.aborted_tuser(words[62])
    s.ring.idle_until_after_core(aborted + 40)
    s.commit()
    s.free_updates.append(s.updates[-1])
    s.core.idle_until((ring_time(s.updates[-1]) + 200 - 5) // 10 + 1)
    s.swath(words[63:83])
    s.fields = GAP_THIRD
    return s


def case_framing_short():
    s = Scenario("framing_short", WORKLOAD_FIELDS, 106)
    beats = list(range(SHORT_TLAST_BEAT - 5, BEATS)) + list(range(TUSER_BEAT - 5, TUSER_BEAT + 3))
    words = framed_words(74, s.rng, 5000, beats)
    s.clear_fetch()

    # TLAST on beat 1021 and on beat 1022, each followed at once by TUSER
    s.swath(words[:1], tlast_beat=1021, last_beat=1021)

    # TLAST on beat 1021 followed by TUSER one cycle later, then on beat 1022 two cycles
    # later, while the cancelled state writes would still meet the first reads
    s.swath(words[:1], tlast_beat=1021, last_beat=1021)
    s.core.idle(1)
    s.swath(words[:1], tlast_beat=SHORT_TLAST_BEAT, last_beat=SHORT_TLAST_BEAT)
    s.core.idle(2)

    # A swath of 18 lines with the first set, and one of 16 lines with the second, which
    # it applies in the first cycles of the next line
    first = s.core.now
    s.swath(words[1:19])
    s.ring.idle_until_after_core(first + 1000)
    s.ring.shift_in(chain_vector(SHORT_SECOND))
    s.commit()
    if ring_time(s.updates[-1]) + 7000 > core_time(s.core.now):
        raise RuntimeError("framing_short: the second set comes late")
    s.swath(words[19:35])

    # That line breaks after beat 1, and the next swath starts three edges after its
    # TUSER. Its own fetch and the apply owed before both give the second set. TLAST on
    # beat 1022 of the line that carries its row 0 cancels beats 1020 and 1021.
    s.aborted_tuser(words[35])
    s.swath(words[36:55], tlast_beat=SHORT_TLAST_BEAT, last_beat=SHORT_TLAST_BEAT)

    # TUSER on beats 0 and 1 starts a fetch and aborts, with the ring held in reset, and
    # the next swath starts in that fetch. The next swath's own fetch waits for the
    # first, after the ring leaves reset, and returns R0.
    s.ring.idle_until_after_core(s.core.now - 300)
    tuser = s.core.now
    s.core.line(words[55], tuser=True, tuser_beat=1, last_beat=1)
    s.ring.reset_until_after_core(tuser + 2000)

    # TUSER on beat 700 of the line that carries row 0
    s.swath(words[55:74], tuser_beat=TUSER_BEAT, last_beat=TUSER_BEAT)
    return s


def case_core_reset():
    s = Scenario("core_reset", WORKLOAD_FIELDS, 107)
    beats = list(range(580, 612, 2)) + [0, 1, 2, BEATS - 2, BEATS - 1]
    words = framed_words(2 * DELAY + 4, s.rng, 7000, beats)
    s.clear_fetch()
    s.swath(words[:DELAY])

    # reset for six beats of the line that carries row 0
    reset_start = s.core.now + 600
    s.core.line(words[DELAY], last_beat=605, tlast_beat=None, rst_low=range(600, 606))
    s.core.tready_low(reset_start, reset_start + 1)

    # TUSER beats at n and n + 1 are ignored, the one at n + 2 starts a swath
    for _ in range(2):
        s.core.cycle(words[DELAY + 1][0], valid=True, tuser=True)

    # Reset again in scan_mode while that swath's rule fetch is still in the ring. The
    # core leaves reset at n this time, and its first beat starts the swath that is
    # checked. Its fetch must wait for the old acknowledge to fall.
    fetch_start = s.core.now
    for beat in range(FETCH_RESET_END):
        if beat == SCAN_MODE_BEAT:
            s.core.scan_mode(True)
        s.core.cycle(words[DELAY + 1][beat], valid=True, tuser=beat == 0,
                     rst_n=beat < FETCH_RESET_BEAT)
    s.core.tready_low(fetch_start + FETCH_RESET_BEAT, fetch_start + FETCH_RESET_BEAT + 1)

    # Rows 0 and 1 whole, and nothing of row 2, whose line breaks after beat 0. The
    # cancel of two beats must spare beat 1023 of row 1.
    s.swath(words[DELAY + 1:2 * DELAY + 4], gap_after=0)
    s.core.scan_mode(False)

    # A 60-cycle reset after the core has taken a snapshot must not reload it
    s.reset_during_snapshot(chain_vector(WORKLOAD_FIELDS), 60)
    return s


def case_reset_gap():
    s = Scenario("reset_gap", WORKLOAD_FIELDS, 108)
    words = pack(substrate(2 * DELAY + 2, s.rng, narrow_column=9000))
    s.clear_fetch()
    s.swath(words[:DELAY + 1])
    ready_low = s.core.now - BEATS + 200

    # read the full queue's counters, then reset the core in the gap
    s.core.idle(30)
    s.ring.idle_until_after_core(s.core.now)
    s.status_read(chain_vector(WORKLOAD_FIELDS))
    s.core.idle(400)
    reset_start = s.core.now
    s.core.reset(10)

    # Raise TREADY one edge after rst_n falls. The core enters reset only at the third
    # edge, so the record held on the port must leave whole at the second.
    s.core.tready_low(ready_low, reset_start + 1)
    s.core.idle(200)

    # Shift in scan_mode once the read has ended, with the counters cleared by the
    # reset and the snapshot still holding the read's counts, then reset both sides
    # and load the rule fields again
    s.core.idle_until(core_edge_after_ring(s.ring.now))
    s.scan_shift(SCAN_SHIFT)
    s.clear_fetch()

    # the next swath reports nothing for 18 lines, so its counters read zero
    second_start = s.core.now
    s.swath(words[DELAY + 1:])
    s.ring.idle(2)
    if ring_time(s.ring.now + 12) > core_time(second_start + DELAY * BEATS):
        raise RuntimeError("reset_gap: the second capture meets the first records")
    s.status_read(chain_vector(WORKLOAD_FIELDS))

    # Fill the queue with the last records of row 0 and reset again in scan_mode. The
    # reset acts at the first edge that sees rst_n low, so TREADY rises one edge before
    # it, and the held record and the next one leave at that edge and the one before.
    ready_low = s.core.now - 100
    s.core.idle(30)
    s.core.scan_mode(True)
    s.core.idle(400)
    scan_reset = s.core.now
    s.core.reset(10)
    s.core.tready_low(ready_low, scan_reset - 1)
    s.core.idle(30)
    s.core.scan_mode(False)
    return s


def case_ring():
    s = Scenario("ring", RING_SECOND, 109, load=False)
    words = pack(substrate(16 + DELAY + 1, s.rng, narrow_column=11000))

    # Reset the ring in the middle of a shift, then shift at n + 2 on. The read gets the
    # cleared chain, and the marked chain that replaces it gives the first swath's set.
    marked = chain_vector(RING_SECOND, RING_MARKS[0], fresh=1)
    s.ring.shift_in(marked >> (params.CHAIN_BITS - RESET_SHIFT_BITS), bits=RESET_SHIFT_BITS)
    for _ in range(6):
        s.ring.cycle(sin=1, shift=True, rst_n=False)
    for _ in range(2):
        s.ring.cycle(sin=1, shift=True)
    s.ring.shift_in(marked, read=True)
    s.commit()

    # capture while the core is held in reset past the first shift
    s.core.idle_until(core_edge_after_ring(s.ring.now) + 30)
    reset_start = s.core.now
    s.core.reset(300)
    s.ring.idle_until_after_core(reset_start + 20)
    s.status_read(chain_vector(RING_THIRD, RING_MARKS[1], fresh=1))

    # Capture while the core is held in reset, then shift the chain in two bursts. The
    # core leaves reset and answers in the pause between them, which must load nothing,
    # because new bits already lie in the status fields then.
    s.core.idle_until(core_edge_after_ring(s.ring.now) + 30)
    reset_start = s.core.now
    s.core.reset(PAUSED_RESET)
    s.ring.idle_until_after_core(reset_start + 20)
    s.ring.capture_now()
    s.ring.idle(9)
    paused = chain_vector(RING_THIRD, RING_MARKS[1], fresh=1)
    s.ring.shift_in(paused >> PAUSED_SHIFT_REST, bits=params.CHAIN_BITS - PAUSED_SHIFT_REST)
    if ring_time(s.ring.now) > core_time(reset_start + PAUSED_RESET):
        raise RuntimeError("ring: the core leaves reset before the pause")
    s.ring.idle_until_after_core(reset_start + PAUSED_RESET + 80)
    s.ring.shift_in(paused, bits=PAUSED_SHIFT_REST)

    # The first swath starts in the pause. Its rows are reported during the second.
    s.core.idle(4)
    s.clear_fetch()
    s.swath(words[:16])

    # Commit during the second swath's fetch. The old and new fields differ only in set 3,
    # which no band uses, so either outcome gives the same records.
    tuser = s.core.now
    s.ring.idle_until_after_core(tuser)
    s.commit()
    s.free_updates.append(s.updates[-1])
    scan_line = 14
    s.swath(words[16:16 + scan_line])
    scan_start = s.core.now
    s.core.scan_mode(True)
    s.swath(words[16 + scan_line:], first=False)
    s.fields = RING_THIRD

    # A shift right after a capture comes before the acknowledge, so the marks stay and
    # the fresh bit reads clear. Two captures in a row while records leave start one
    # snapshot, which the second leaves alone.
    s.ring.idle_until_after_core(tuser + 1000)
    s.early_read(chain_vector(RING_THIRD, RING_MARKS[2], fresh=1))
    s.ring.idle(20)
    if ring_time(s.ring.now) < core_time(tuser + 2 * BEATS):
        raise RuntimeError("ring: the double capture comes before the first records")
    s.status_read(chain_vector(RING_THIRD), captures=2)

    # Reset the ring while the core takes that swath, with a capture at the last edge
    # in reset. The capture starts nothing, so the cleared chain reads back with the
    # fresh bit clear.
    s.ring.idle(20)
    s.ring.reset(6)
    s.ring.idle(1)
    s.ring.capture_now()
    s.ring.idle(8)
    s.ring.shift_in(chain_vector(RING_THIRD), read=True)

    # reset again and capture at the first edge out of reset
    s.ring.reset(6)
    s.ring.idle(2)
    s.status_read(chain_vector(RING_THIRD))

    # In scan_mode the ring leaves reset at the first edge that sees ring_rst_n high,
    # and a capture there loads the counters while records still leave.
    s.ring.idle_until_after_core(scan_start + 50)
    s.ring.reset(6)
    s.status_read(chain_vector(RING_THIRD))
    s.core.idle_until(core_edge_after_ring(s.ring.now) + 50)
    s.core.scan_mode(False)

    # A 4-cycle core reset after the core has taken a snapshot ends before the ring side
    # sees the acknowledge. The core must not answer the same request again.
    s.reset_during_snapshot(chain_vector(RING_THIRD), 4)
    return s


def case_bands():
    s = Scenario("bands", BANDS_FIRST, 110)
    rows = BANDS_ROWS + WORKLOAD_ROWS
    canvas = Canvas(rows)
    canvas.image = substrate(rows, s.rng)
    shapes(canvas, SHAPES_COLUMN)
    place_checked(canvas.image, slice(0, BANDS_ROWS))
    place_checked(canvas.image, slice(BANDS_ROWS, rows))

    # Clear bands 12 to 15 of the first swath for the tip shapes and the slot sweep. Bands
    # 13 to 15 take a set that flags every sized copper ridge and no space, so that the
    # walls between the slots give at most one record a beat.
    first_swath = Canvas(BANDS_ROWS)
    first_swath.image = canvas.image[:BANDS_ROWS]
    first_swath.rect(TIP_COLUMN - 40, 0, params.LINE_PIXELS, BANDS_ROWS, False)
    images.tip_shapes(first_swath, TIP_COLUMN)
    images.slot_sweep(first_swath, SLOT_COLUMN, params.LINE_PIXELS)
    words = pack(canvas.image)
    s.clear_fetch()
    first = s.core.now
    s.swath(words[:BANDS_ROWS])

    # commit the second fields while the first swath runs
    s.ring.idle_until_after_core(first + 800)
    s.ring.shift_in(chain_vector(BANDS_SECOND))
    s.commit()
    s.swath(words[BANDS_ROWS:])
    s.fields = BANDS_SECOND
    s.claims.append(ShapeClaim(0, BANDS_ROWS, BANDS_FIRST))
    return s


def case_overflow():
    s = Scenario("overflow", WORKLOAD_FIELDS, 111)
    image = blobs(38, s.rng, 17000)
    words = pack(image)
    s.clear_fetch()
    first = s.core.now
    s.swath(words[:22])
    s.swath(words[22:38])

    # Read the counters twice while records flow, the second time with two captures
    # in a row. Every core cycle counts records, so the snapshot brackets are tight.
    s.ring.idle_until_after_core(first + 20 * BEATS)
    s.status_read(chain_vector(WORKLOAD_FIELDS))
    s.ring.idle_until_after_core(first + 28 * BEATS)
    s.status_read(chain_vector(WORKLOAD_FIELDS), captures=2)

    # hold TREADY low for long stretches while records flow
    start = first + 16 * BEATS
    while start < s.core.now - 1500:
        length = int(s.rng.integers(600, 2200))
        s.core.tready_low(start, start + length)
        start += length + int(s.rng.integers(200, 900))
    return s


def random_fields(rng):
    sets = tuple(RuleSet(int(rng.integers(0, 13)), int(rng.integers(0, 21)),
                         int(rng.integers(0, 8)), int(rng.integers(0, 13))) for _ in range(4))
    return RuleFields(sets, int(rng.integers(1, 32)), tuple(int(v) for v in rng.integers(0, 4, 16)))


def case_random():
    rng = np.random.default_rng(112)
    fields = random_fields(rng)
    s = Scenario("random", fields, 113)
    image = substrate(34, s.rng) | blobs(34, s.rng, 1500)
    words = pack(image)
    s.clear_fetch()
    first = s.core.now
    gaps = s.rng.integers(0, 256, 34)
    s.swath(words[:18], gaps=gaps[:18])
    second = s.core.now
    s.swath(words[18:34], gaps=gaps[18:34])

    # The ring side answers the second swath's fetch at the third ring edge after the
    # request rises, one edge after the TUSER. Reset the ring from the edge after that
    # answer, while the core still holds its load back. The swath gets the whole set or
    # the whole R0, and never applies it, because its row 0 is never tested.
    answer = first_ring_edge_after(core_time(second + 1)) + 2
    s.ring.idle(answer - 1 - s.ring.now)
    s.ring.reset(4)
    s.free_fetches = True

    # random TREADY in runs
    edge = first
    while edge < s.core.now:
        length = int(s.rng.integers(1, 120))
        if s.rng.random() < 0.3:
            s.core.tready_low(edge, edge + length)
        edge += length
    return s


def core_edge_after_ring(ring_edge):
    return (ring_time(ring_edge) - 5) // 10 + 1


CASES = {
    "workload": case_workload,
    "full": case_full,
    "half": case_half,
    "idle": case_idle,
    "drain": case_drain,
    "framing_gap": case_framing_gap,
    "framing_short": case_framing_short,
    "core_reset": case_core_reset,
    "reset_gap": case_reset_gap,
    "ring": case_ring,
    "bands": case_bands,
    "overflow": case_overflow,
    "random": case_random,
}


# files

def core_words(core):
    return (core.data.astype(np.uint32) | core.valid.astype(np.uint32) << 16
            | core.tuser.astype(np.uint32) << 17 | core.tlast.astype(np.uint32) << 18
            | core.tready.astype(np.uint32) << 19 | core.rst_n.astype(np.uint32) << 20
            | core.scan_mode.astype(np.uint32) << 21 | core.scan_en.astype(np.uint32) << 22
            | core.scan_in.astype(np.uint32) << 23)


def ring_words(ring):
    return (ring.sin.astype(np.uint32) | ring.shift.astype(np.uint32) << 1
            | ring.capture.astype(np.uint32) << 2 | ring.update.astype(np.uint32) << 3
            | ring.rst_n.astype(np.uint32) << 4 | ring.read.astype(np.uint32) << 5)


def status_lines(status):
    for read in status:
        yield read.fresh
        for low, high in read.bounds:
            yield low
            yield high
        yield read.rules


def write_hex(path, values, digits):
    text = "".join(f"{int(value):0{digits}x}\n" for value in values)
    path.write_text(text)


def write_case(directory, core, ring, result):
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "count.hex",
              (len(core), len(ring), len(result.records), len(result.status)), 8)
    write_hex(directory / "core.hex", core_words(core), 6)
    write_hex(directory / "ring.hex", ring_words(ring), 2)
    write_hex(directory / "records.hex", result.records, 16)
    write_hex(directory / "status.hex", status_lines(result.status), 30)


def write_power_window(directory, scenario, cycles):
    first, length = scenario.power_window
    if first < 1 or first + length >= cycles:
        raise RuntimeError(f"{scenario.name}: power window {first} + {length} lies outside {cycles} core cycles")
    (directory / "window.txt").write_text(
        "# Power window of this case in core cycles, generated by python3 -m model.cases\n"
        f"first_cycle {first}\ncycles {length}\n")


def generate(name, out):
    started = time.time()
    scenario = CASES[name]()
    core, ring, result = simulate(scenario)
    write_case(Path(out) / name, core, ring, result)
    if hasattr(scenario, "power_window"):
        write_power_window(Path(out) / name, scenario, len(core))
    over = "  over the cycle limit" if len(core) > CASE_LIMIT else ""
    print(f"{name:14s} {len(core):6d} core cycles {len(ring):5d} ring cycles "
          f"{len(result.records):6d} records {len(result.dropped):5d} dropped "
          f"{len(result.framing_edges)} framing errors {len(result.status)} reads "
          f"({time.time() - started:.1f} s){over}", flush=True)
    return core, ring, result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", choices=sorted(CASES), action="append")
    arguments = parser.parse_args(argv)
    for name in arguments.only or CASES:
        generate(name, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
