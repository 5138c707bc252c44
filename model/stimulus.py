"""Port stimulus builder"""

import numpy as np

from . import params
from .engine import CoreStream, RingStream, core_time, ring_time

BEATS = params.BEATS_PER_LINE


class Core:
    def __init__(self):
        self.data = []
        self.valid = []
        self.tuser = []
        self.tlast = []
        self.rst_n = []
        self.scan = []
        self.scan_level = False
        self.scan_en = []
        self.scan_in = []
        self.ready_low = []

    @property
    def now(self):
        """Index of the next edge to be driven."""
        return len(self.data)

    def cycle(self, data=0, valid=False, tuser=False, tlast=False, rst_n=True, scan_en=False, scan_in=0):
        self.data.append(int(data) & 0xFFFF)
        self.valid.append(bool(valid))
        self.tuser.append(bool(tuser))
        self.tlast.append(bool(tlast))
        self.rst_n.append(bool(rst_n))
        self.scan.append(self.scan_level)
        self.scan_en.append(bool(scan_en))
        self.scan_in.append(int(scan_in) & 0xFF)

    def scan_mode(self, level):
        """Drive scan_mode at this level from the next edge on."""
        self.scan_level = bool(level)

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def idle_until(self, edge):
        while self.now < edge:
            self.cycle()

    def reset(self, cycles):
        for _ in range(cycles):
            self.cycle(rst_n=False)

    def line(self, words, tuser=False, tlast_beat=BEATS - 1, last_beat=BEATS - 1,
             gap_after=None, tuser_beat=None, rst_low=()):
        """Send beats 0 to last_beat of one line, with rst_n low on the beats in rst_low."""
        start = self.now
        for beat in range(last_beat + 1):
            self.cycle(words[beat], True, (tuser and beat == 0) or beat == tuser_beat,
                       beat == tlast_beat, beat not in rst_low)
            if beat == gap_after:
                self.cycle()
        return start

    def tready_low(self, start, stop):
        self.ready_low.append((start, stop))

    def stream(self, cycles):
        pad = cycles - self.now
        if pad < 0:
            raise ValueError("core stream is longer than the case")
        tready = np.ones(cycles, dtype=bool)
        for start, stop in self.ready_low:
            tready[start:stop] = False
        return CoreStream(
            data=np.array(self.data + [0] * pad, dtype=np.uint16),
            valid=np.array(self.valid + [False] * pad),
            tuser=np.array(self.tuser + [False] * pad),
            tlast=np.array(self.tlast + [False] * pad),
            tready=tready,
            rst_n=np.array(self.rst_n + [True] * pad),
            scan_mode=np.array(self.scan + [self.scan_level] * pad, dtype=bool),
            scan_en=np.array(self.scan_en + [False] * pad, dtype=bool),
            scan_in=np.array(self.scan_in + [0] * pad, dtype=np.uint8),
        )


class Ring:
    def __init__(self):
        self.sin = []
        self.shift = []
        self.capture = []
        self.update = []
        self.rst_n = []
        self.read = []

    @property
    def now(self):
        return len(self.sin)

    def cycle(self, sin=0, shift=False, capture=False, update=False, rst_n=True, read=False):
        self.sin.append(int(sin) & 1)
        self.shift.append(bool(shift))
        self.capture.append(bool(capture))
        self.update.append(bool(update))
        self.rst_n.append(bool(rst_n))
        self.read.append(bool(read))

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def reset(self, cycles):
        for _ in range(cycles):
            self.cycle(rst_n=False)

    def idle_until_after_core(self, edge):
        """Idle until the next ring edge comes after core edge `edge`."""
        while ring_time(self.now) < core_time(edge):
            self.cycle()

    def reset_until_after_core(self, edge):
        """Hold the reset until the next ring edge comes after core edge `edge`."""
        while ring_time(self.now) < core_time(edge):
            self.cycle(rst_n=False)

    def shift_in(self, vector, read=False, bits=params.CHAIN_BITS):
        """Shift `bits` bits of vector in, most significant first."""
        for index in range(bits - 1, -1, -1):
            self.cycle(vector >> index & 1, shift=True, read=read)

    def capture_now(self):
        self.cycle(capture=True)

    def update_now(self):
        self.cycle(update=True)

    def stream(self, cycles):
        pad = cycles - self.now
        if pad < 0:
            raise ValueError("ring stream is longer than the case")
        return RingStream(
            sin=np.array(self.sin + [0] * pad, dtype=bool),
            shift=np.array(self.shift + [False] * pad),
            capture=np.array(self.capture + [False] * pad),
            update=np.array(self.update + [False] * pad),
            rst_n=np.array(self.rst_n + [True] * pad),
            read=np.array(self.read + [False] * pad),
        )
