# =============================================================================
# gemm_model.py : bit-exact model of the engine datapath
# =============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "gemm_pkg.sv"


# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
def package_columns(path=PACKAGE):
    found = re.search(r"localparam\s+int\s+COLUMNS\s*=\s*(\d+)\s*;", path.read_text())
    if found is None:
        raise ValueError(f"no COLUMNS localparam in {path}")
    columns = int(found.group(1))
    if not 2 <= columns <= 4:
        raise ValueError(f"COLUMNS = {columns} in {path}, allowed 2 to 4")
    return columns


COLUMNS = package_columns()
TILES = 8
BLOCK = 32
BEAT_ELEMENTS = 16

COLUMN_SUM_BITS = 42
CHECK_SUM_BITS = 48
CHECK_VECTOR_BITS = 25

GUARD_BITS = 6
LANE_BITS = 51
SHIFT_LIMIT = 63
ALIGN_FLOOR = 102
CHECK_MANTISSA_BITS = 32
WINDOW_BITS = 64
WINDOW_LSB = 60
BOUND_OFFSET = 260
BOUND_FLOOR = -145

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
SCALE_NAN = 0xFF

PASS = 0
MISS = 1
UNCHECKED = 2


# -----------------------------------------------------------------------------
# Operand formats
# -----------------------------------------------------------------------------
def element(x):
    sign = x >> 7
    exponent = (x >> 3) & 15
    significand = (8 if exponent else 0) | (x & 7)
    return sign, significand, max(exponent, 1), (x & 0x7F) == 0x7F


def element_value(x):
    sign, significand, exponent, _ = element(x)
    return (-1) ** sign * significand * 2.0 ** (exponent - 10)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def flip(value, bits, bit):
    if bit >= bits:
        return value
    return to_signed((value & ((1 << bits) - 1)) ^ (1 << bit), bits)


# -----------------------------------------------------------------------------
# Weight panel and tile
# -----------------------------------------------------------------------------
@dataclass
class Panel:
    scales: list          # scales[t][j]
    elements: list        # elements[t][j][k]
    largest: list = field(init=False)
    check_vector: list = field(init=False)

    def __post_init__(self):
        self.largest = [max(self.scales[t]) for t in range(TILES)]
        self.check_vector = [self._check_vector(t) for t in range(TILES)]

    def _check_vector(self, t):
        vector = []
        for k in range(BLOCK):
            total = 0
            for j in range(COLUMNS):
                sign, significand, exponent, _ = element(self.elements[t][j][k])
                weight = significand << (exponent - 1)
                if sign:
                    weight = -weight
                # python's >> on a negative integer is the floor the tile uses
                total += (weight << 4) >> (self.largest[t] - self.scales[t][j])
            assert -(1 << (CHECK_VECTOR_BITS - 1)) <= total < 1 << (CHECK_VECTOR_BITS - 1)
            vector.append(total)
        return vector


@dataclass
class Row:
    elements: list        # elements[b][k]
    scales: list          # scales[b]


@dataclass
class TileOutput:
    sums: list            # sums[j], 42-bit signed
    check: int            # 48-bit signed
    column_nan: list
    check_nan: bool


def tile(panel, row, t):
    activations = [element(x) for x in row.elements[t]]
    activation_nan = any(a[3] for a in activations)
    sums = []
    column_nan = []
    weight_nan = False
    for j in range(COLUMNS):
        total = 0
        nan = panel.scales[t][j] == SCALE_NAN
        for k in range(BLOCK):
            sign_a, sig_a, exp_a, _ = activations[k]
            sign_w, sig_w, exp_w, nan_w = element(panel.elements[t][j][k])
            product = (sig_a * sig_w) << (exp_a + exp_w - 2)
            total += -product if sign_a ^ sign_w else product
            nan |= nan_w
        assert -(1 << (COLUMN_SUM_BITS - 1)) <= total < 1 << (COLUMN_SUM_BITS - 1)
        sums.append(total)
        column_nan.append(activation_nan or nan)
        weight_nan |= nan
    check = 0
    for k in range(BLOCK):
        sign_a, sig_a, exp_a, _ = activations[k]
        value = sig_a << (exp_a - 1)
        check += (-value if sign_a else value) * panel.check_vector[t][k]
    assert -(1 << (CHECK_SUM_BITS - 1)) <= check < 1 << (CHECK_SUM_BITS - 1)
    return TileOutput(sums, check, column_nan, activation_nan or weight_nan)


# -----------------------------------------------------------------------------
# Center reduction
# -----------------------------------------------------------------------------
@dataclass
class Lane:
    result: int           # FP32 encoding
    top: int              # window top from the pre-rounding exponent
    carry: int            # significand reached bit 24


@dataclass
class CheckSum:
    mantissa: int         # 33-bit two's complement, sign bits down to bit 31
    exponent: int         # value = mantissa * 2**(exponent - 31)


@dataclass
class Center:
    lanes: list
    check: CheckSum
    exponent: int         # largest combined exponent, biased (0 to 510)
    activation: int       # largest activation exponent field, 1 to 15


def round_lane(total, align):
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total
    assert magnitude < 1 << LANE_BITS
    # The shift counts the sign bits of the two's complement sum. For a
    # negative power of two that is one more than the magnitude needs, and the
    # significand then reaches 2**24.
    leading = LANE_BITS - (magnitude - sign).bit_length()
    shift = min(leading, align - ALIGN_FLOOR)
    normal = magnitude << shift
    assert normal <= 1 << LANE_BITS
    mantissa = normal >> 27
    guard = (normal >> 26) & 1
    sticky = 1 if normal & ((1 << 26) - 1) else 0
    mantissa += guard & (sticky | (mantissa & 1))
    exponent = align - ALIGN_FLOOR - shift if magnitude else 0
    encoded = (exponent << 23) + mantissa
    if encoded >= INFINITY:
        encoded = INFINITY
    return Lane(sign << 31 | encoded, align - 226 - shift, mantissa >> 24)


def center(panel, row, outputs, inject=None):
    """inject = (tile, sum, bit): sum below COLUMNS a column, 4 the check sum.

    Any other sum, a column at or beyond COLUMNS included, is left alone.
    """
    sums = [list(o.sums) for o in outputs]
    checks = [o.check for o in outputs]
    if inject is not None:
        t, index, bit = inject
        if index < COLUMNS:
            sums[t][index] = flip(sums[t][index], COLUMN_SUM_BITS, bit)
        elif index == 4:
            checks[t] = flip(checks[t], CHECK_SUM_BITS, bit)
    scale_nan = any(s == SCALE_NAN for s in row.scales)

    lanes = []
    for j in range(COLUMNS):
        combined = [row.scales[b] + panel.scales[b][j] for b in range(TILES)]
        align = max(max(combined), ALIGN_FLOOR)
        total = 0
        for b in range(TILES):
            total += (sums[b][j] << GUARD_BITS) >> min(align - combined[b], SHIFT_LIMIT)
        lane = round_lane(total, align)
        if scale_nan or any(o.column_nan[j] for o in outputs):
            lane.result = QUIET_NAN
        lanes.append(lane)

    combined = [row.scales[b] + panel.largest[b] for b in range(TILES)]
    align = max(combined)
    total = 0
    for b in range(TILES):
        total += checks[b] >> min(align - combined[b], SHIFT_LIMIT)
    negative = 1 if total < 0 else 0
    assert abs(total) < 1 << LANE_BITS
    leading = LANE_BITS - (abs(total) - negative).bit_length()
    normal = total << leading
    check = CheckSum(normal >> (LANE_BITS - CHECK_MANTISSA_BITS), align - 226 - leading)

    activation = max(max((x >> 3) & 15 for x in block) for block in row.elements)
    return Center(lanes, check, align, max(activation, 1))


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------
@dataclass
class Check:
    outcome: int
    difference: int = 0   # window units
    top: int = 0          # window top, a unit is 2**(top - 60)
    bound: int = 0        # bound exponent before clamping to the window


class Checker:
    def __init__(self):
        self.exponent = 0
        self.activation = 0

    def bound_exponent(self, c, first):
        exponent = c.exponent if first else max(self.exponent, c.exponent)
        activation = c.activation if first else max(self.activation, c.activation)
        return exponent, activation, max(exponent + activation - BOUND_OFFSET, BOUND_FLOOR)

    def row(self, c, first, adjust=0):
        exponent, activation, bound = self.bound_exponent(c, first)
        bound += adjust
        if first:
            self.exponent = 0
            self.activation = 0
        if any(((lane.result >> 23) & 0xFF) == 0xFF for lane in c.lanes):
            return Check(UNCHECKED)
        self.exponent = exponent
        self.activation = activation

        top = max([lane.top for lane in c.lanes] + [c.check.exponent + 1])
        difference = 0
        for lane in c.lanes:
            exponent_field = (lane.result >> 23) & 0xFF
            fraction = lane.result & 0x7FFFFF
            mantissa = 1 << 24 if lane.carry else (exponent_field != 0) << 23 | fraction
            value = (mantissa << 35) >> min(top - lane.top, SHIFT_LIMIT)
            difference += -value if lane.result >> 31 else value
        difference -= (c.check.mantissa << 28) >> min(top - c.check.exponent - 1, SHIFT_LIMIT)
        assert -(1 << (WINDOW_BITS - 1)) <= difference < 1 << (WINDOW_BITS - 1)

        position = min(max(bound - top + WINDOW_LSB, 0), WINDOW_BITS - 1)
        outcome = PASS if (difference >> position) in (0, -1) else MISS
        return Check(outcome, difference, top, bound)


def ratio(check):
    """|difference| over the bound, both in real units."""
    return abs(check.difference) * 2.0 ** (check.top - WINDOW_LSB - check.bound)


# -----------------------------------------------------------------------------
# Engine rows
# -----------------------------------------------------------------------------
def evaluate(panel, row, checker, first, inject=None, adjust=0):
    outputs = [tile(panel, row, t) for t in range(TILES)]
    c = center(panel, row, outputs, inject)
    return c, checker.row(c, first, adjust)


def row_beats(row):
    beats = []
    for half in range(2):
        value = 0
        for b in range(TILES):
            for i in range(BEAT_ELEMENTS):
                value |= row.elements[b][BEAT_ELEMENTS * half + i] << (128 * b + 8 * i)
        for b in range(4):
            value |= row.scales[4 * half + b] << (1024 + 8 * b)
        beats.append(value)
    return beats


def panel_beats(panel):
    beats = [0]
    for t in range(TILES):
        for j in range(COLUMNS):
            beats[0] |= panel.scales[t][j] << (8 * (4 * t + j))
    for j in range(COLUMNS):
        for t in range(TILES):
            value = 0
            for k in range(BLOCK):
                value |= panel.elements[t][j][k] << (8 * k)
            beats.append(value)
    return beats
