"""Rule fields"""

from dataclasses import dataclass, field

import numpy as np

from . import params


@dataclass(frozen=True)
class RuleSet:
    min_width: int = 0
    nominal: int = 0
    nick_tol: int = 0
    min_space: int = 0

    def to_bits(self):
        for value in (self.min_width, self.nominal, self.nick_tol, self.min_space):
            if not 0 <= value < 32:
                raise ValueError(f"rule limit {value} does not fit 5 bits")
        return self.min_width | self.nominal << 5 | self.nick_tol << 10 | self.min_space << 15

    @classmethod
    def from_bits(cls, bits):
        return cls(bits & 31, bits >> 5 & 31, bits >> 10 & 31, bits >> 15 & 31)


@dataclass(frozen=True)
class RuleFields:
    sets: tuple = field(default_factory=lambda: (RuleSet(),) * 4)
    enables: int = 0
    band_map: tuple = (0,) * params.BANDS

    def to_bits(self):
        bits = 0
        for index, rule_set in enumerate(self.sets):
            bits |= rule_set.to_bits() << (params.RULE_SET_BITS * index)
        bits |= (self.enables & 31) << params.ENABLE_LSB
        for band, index in enumerate(self.band_map):
            bits |= (index & 3) << (params.BAND_MAP_LSB + 2 * band)
        return bits

    @classmethod
    def from_bits(cls, bits):
        sets = tuple(RuleSet.from_bits(bits >> (params.RULE_SET_BITS * index) & 0xFFFFF)
                     for index in range(4))
        enables = bits >> params.ENABLE_LSB & 31
        band_map = tuple(bits >> (params.BAND_MAP_LSB + 2 * band) & 3
                         for band in range(params.BANDS))
        return cls(sets, enables, band_map)

    def column_limits(self, columns=params.LINE_PIXELS):
        """Per-column limit arrays (min_width, nominal, nick_tol, min_space) and set index."""
        column = np.arange(columns)
        band = column // (params.PIXELS_PER_BEAT * params.BEATS_PER_BAND)
        index = np.array(self.band_map)[np.minimum(band, params.BANDS - 1)]
        table = np.array([[s.min_width, s.nominal, s.nick_tol, s.min_space] for s in self.sets])
        limits = table[index]
        return limits[:, 0], limits[:, 1], limits[:, 2], limits[:, 3], index


RESET_FIELDS = RuleFields()
