#!/usr/bin/env python3
# ============================================================================
# lut_model.py : reference model of the Udine-LUT mapping
# ============================================================================

import argparse
import random
import sys

NODES = 16
CHANNELS = 3
FRACTION_ONE = 4096
FRACTION_MAX = 4095
VALUE_MAX = 0xFFFF

# ----------------------------------------------------------------------------
# Tetrahedra
# ----------------------------------------------------------------------------

# Corner offsets (di, dj, dk) of the six tetrahedra, in the order of the
# weights that tetrahedron() returns.
TETRAHEDRA = (
    ((0, 0, 0), (1, 0, 0), (1, 1, 0), (1, 1, 1)),
    ((0, 0, 0), (1, 0, 0), (1, 0, 1), (1, 1, 1)),
    ((0, 0, 0), (0, 0, 1), (1, 0, 1), (1, 1, 1)),
    ((0, 0, 0), (0, 1, 0), (1, 1, 0), (1, 1, 1)),
    ((0, 0, 0), (0, 1, 0), (0, 1, 1), (1, 1, 1)),
    ((0, 0, 0), (0, 0, 1), (0, 1, 1), (1, 1, 1)),
)


def tetrahedron(fr, fg, fb):
    """Return the tetrahedron number and its four weights."""
    if fr >= fg >= fb:
        return 0, (FRACTION_ONE - fr, fr - fg, fg - fb, fb)
    if fr >= fb > fg:
        return 1, (FRACTION_ONE - fr, fr - fb, fb - fg, fg)
    if fb > fr >= fg:
        return 2, (FRACTION_ONE - fb, fb - fr, fr - fg, fg)
    if fg > fr >= fb:
        return 3, (FRACTION_ONE - fg, fg - fr, fr - fb, fb)
    if fg >= fb > fr:
        return 4, (FRACTION_ONE - fg, fg - fb, fb - fr, fr)
    return 5, (FRACTION_ONE - fb, fb - fg, fg - fr, fr)


# ----------------------------------------------------------------------------
# Host reciprocal rule
# ----------------------------------------------------------------------------

def reciprocal(width):
    """Mantissa and shift of an interval of the given width."""
    if width <= 0:
        return 0, 0
    for shift in range(31, -1, -1):
        # round(2^(12+s) / w), with halves rounded up
        mantissa = ((1 << (13 + shift)) + width) // (2 * width)
        if mantissa <= VALUE_MAX:
            return mantissa, shift
    raise ValueError("no shift fits width %d" % width)


def reciprocals_of(breakpoints):
    return [reciprocal(breakpoints[n + 1] - breakpoints[n]) for n in range(NODES - 1)]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Tables:
    """Breakpoints, reciprocals and lattice as the design holds them.

    A lattice node that was never loaded is None, and a pixel whose cell
    touches such a node has no defined result.
    """

    def __init__(self):
        self.breakpoints = [[0] * NODES for _ in range(CHANNELS)]
        self.reciprocals = [[(0, 0)] * (NODES - 1) for _ in range(CHANNELS)]
        self.lattice = {}

    def set_breakpoints(self, channel, values, with_reciprocals=True):
        self.breakpoints[channel] = list(values)
        if with_reciprocals:
            self.reciprocals[channel] = reciprocals_of(values)

    def fill_lattice(self, value):
        for i in range(NODES):
            for j in range(NODES):
                for k in range(NODES):
                    self.lattice[(i, j, k)] = value

    def node(self, i, j, k):
        return self.lattice.get((i, j, k))


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def search(x, breakpoints):
    """Interval index and full-scale flag of one channel."""
    ge = [x >= b for b in breakpoints]
    index = 0
    for n in range(1, NODES - 1):
        if ge[n]:
            index = n
    return index, ge[NODES - 1]


def fraction(x, breakpoints, reciprocals, index, full):
    # The full-scale flag is taken ahead of the below-breakpoint rule, since
    # the specification gives 4096 whatever the offset.
    if full:
        return FRACTION_ONE
    base = breakpoints[index]
    if x < base:
        return 0
    mantissa, shift = reciprocals[index]
    offset = (x - base) & VALUE_MAX
    return min(FRACTION_MAX, (offset * mantissa) >> shift)


def locate(tables, pixel):
    """Base node and fractions of a pixel (red, green, blue)."""
    base = []
    fractions = []
    for channel in range(CHANNELS):
        x = pixel[channel]
        index, full = search(x, tables.breakpoints[channel])
        base.append(index)
        fractions.append(fraction(x, tables.breakpoints[channel],
                                  tables.reciprocals[channel], index, full))
    return tuple(base), tuple(fractions)


def cell_known(tables, base):
    i, j, k = base
    for di in (0, 1):
        for dj in (0, 1):
            for dk in (0, 1):
                if tables.node(i + di, j + dj, k + dk) is None:
                    return False
    return True


def map_pixel(tables, pixel):
    """Mapped pixel, or None if the cell holds a node that is not loaded."""
    base, (fr, fg, fb) = locate(tables, pixel)
    if not cell_known(tables, base):
        return None
    number, weights = tetrahedron(fr, fg, fb)
    corners = [tables.node(base[0] + di, base[1] + dj, base[2] + dk)
               for di, dj, dk in TETRAHEDRA[number]]
    result = []
    for channel in range(CHANNELS):
        total = sum(w * corner[channel] for w, corner in zip(weights, corners))
        result.append((total + 2048) >> 12)
    return tuple(result)


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def pack_pixel(pixel):
    return pixel[0] | (pixel[1] << 16) | (pixel[2] << 32)


def unpack_pixel(word):
    return (word & VALUE_MAX, (word >> 16) & VALUE_MAX, (word >> 32) & VALUE_MAX)


def lattice_entry(i, j, k):
    """TABLE_POINTER entry field of a lattice node."""
    return i | (j << 4) | (k << 8)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def random_breakpoints(rng, strict=True):
    while True:
        values = sorted(rng.randrange(0, 65536) for _ in range(NODES))
        if not strict or len(set(values)) == NODES:
            return values


def random_tables(rng, strict=True):
    tables = Tables()
    for channel in range(CHANNELS):
        tables.set_breakpoints(channel, random_breakpoints(rng, strict))
    for i in range(NODES):
        for j in range(NODES):
            for k in range(NODES):
                tables.lattice[(i, j, k)] = tuple(rng.randrange(0, 65536) for _ in range(CHANNELS))
    return tables


def self_test(seed):
    rng = random.Random(seed)
    failures = []
    passed = [0]

    def check(condition, message):
        if condition:
            passed[0] += 1
        else:
            failures.append(message)

    # Reciprocal rule at known widths
    for width, expected in ((0, (0, 0)), (1, (32768, 3)), (4096, (32768, 15)),
                            (65535, (32769, 19)), (3, (43691, 5))):
        check(reciprocal(width) == expected,
              "reciprocal(%d) = %s, expected %s" % (width, reciprocal(width), expected))

    # Every width: mantissa normalised, fraction saturates at the next breakpoint
    for width in range(1, 65536):
        mantissa, shift = reciprocal(width)
        if not (32768 <= mantissa <= 65535 or shift == 31):
            check(False, "mantissa %d of width %d not normalised" % (mantissa, width))
            break
        if (width * mantissa) >> shift < FRACTION_MAX:
            check(False, "width %d does not reach the top fraction" % width)
            break

    # Fraction within one step of the exact ratio. The rounded mantissa adds
    # at most 1/16 of a step, and the shift truncates.
    for _ in range(2000):
        width = rng.randrange(1, 65536)
        offset = rng.randrange(0, width)
        mantissa, shift = reciprocal(width)
        value = min(FRACTION_MAX, (offset * mantissa) >> shift)
        exact = min(offset * FRACTION_ONE / width, FRACTION_MAX)
        if not -1.0625 <= value - exact <= 0.0625:
            check(False, "fraction %d of offset %d in width %d, exact %.2f"
                  % (value, offset, width, exact))
            break

    # Weights of every tetrahedron, ties included
    samples = [0, 1, 2047, 2048, 4095, 4096]
    triples = [(a, b, c) for a in samples for b in samples for c in samples]
    triples += [tuple(rng.randrange(0, 4097) for _ in range(3)) for _ in range(3000)]
    for fr, fg, fb in triples:
        number, weights = tetrahedron(fr, fg, fb)
        check(min(weights) >= 0 and sum(weights) == FRACTION_ONE,
              "weights %s of fractions %s" % (weights, (fr, fg, fb)))
        # A weight between equal fractions is zero, so the choice at a tie
        # does not change the blend of corners.
        blend = [0.0, 0.0, 0.0]
        for weight, corner in zip(weights, TETRAHEDRA[number]):
            for axis in range(3):
                blend[axis] += weight * corner[axis]
        check(blend == [fr, fg, fb],
              "corner blend %s of fractions %s" % (blend, (fr, fg, fb)))

    # A pixel on a node returns the node
    tables = random_tables(rng)
    for _ in range(500):
        i, j, k = (rng.randrange(NODES) for _ in range(3))
        pixel = (tables.breakpoints[0][i], tables.breakpoints[1][j], tables.breakpoints[2][k])
        check(map_pixel(tables, pixel) == tables.node(i, j, k),
              "pixel on node %s gives %s" % ((i, j, k), map_pixel(tables, pixel)))

    # Full scale reaches the last node, below the first breakpoint the first
    top = tuple(min(VALUE_MAX, tables.breakpoints[c][NODES - 1] + 1) for c in range(3))
    check(map_pixel(tables, top) == tables.node(NODES - 1, NODES - 1, NODES - 1),
          "full scale misses the last node")
    low_tables = random_tables(rng)
    for channel in range(3):
        low_tables.breakpoints[channel][0] = max(1, low_tables.breakpoints[channel][0])
    check(map_pixel(low_tables, (0, 0, 0)) == low_tables.node(0, 0, 0),
          "pixel below the first breakpoints misses node 0")

    # Saturation: an oversized reciprocal still gives fraction 4095
    saturating = Tables()
    saturating.set_breakpoints(0, [n * 1000 for n in range(NODES)])
    saturating.reciprocals[0][3] = (65535, 0)
    check(fraction(3999, saturating.breakpoints[0], saturating.reciprocals[0], 3, False) == FRACTION_MAX,
          "fraction does not saturate at 4095")

    # Rounding of the blend and the widest sum
    rounding = Tables()
    for channel in range(3):
        rounding.set_breakpoints(channel, [n * 4096 for n in range(NODES)])
    rounding.fill_lattice((0, 0, 0))
    rounding.lattice[(1, 0, 0)] = (1, 3, VALUE_MAX)
    check(map_pixel(rounding, (2048, 0, 0)) == (1, 2, 32768),
          "rounding gives %s" % (map_pixel(rounding, (2048, 0, 0)),))
    rounding.fill_lattice((VALUE_MAX, VALUE_MAX, VALUE_MAX))
    check(map_pixel(rounding, (12345, 0, 0)) == (VALUE_MAX,) * 3, "full-scale nodes overflow")

    # Any table contents: the output lies within the four corners it uses
    for _ in range(3000):
        wild = Tables()
        for channel in range(3):
            wild.breakpoints[channel] = [rng.randrange(0, 65536) for _ in range(NODES)]
            wild.reciprocals[channel] = [(rng.randrange(0, 65536), rng.randrange(0, 32))
                                         for _ in range(NODES - 1)]
        pixel = tuple(rng.randrange(0, 65536) for _ in range(3))
        base, fractions = locate(wild, pixel)
        number, _ = tetrahedron(*fractions)
        corners = []
        for di, dj, dk in TETRAHEDRA[number]:
            node = tuple(rng.randrange(0, 65536) for _ in range(3))
            wild.lattice[(base[0] + di, base[1] + dj, base[2] + dk)] = node
            corners.append(node)
        for di in (0, 1):
            for dj in (0, 1):
                for dk in (0, 1):
                    wild.lattice.setdefault((base[0] + di, base[1] + dj, base[2] + dk), (0, 0, 0))
        result = map_pixel(wild, pixel)
        for channel in range(3):
            values = [corner[channel] for corner in corners]
            if not min(values) <= result[channel] <= max(values):
                check(False, "output %s outside its corners %s" % (result, corners))
                break

    # Every node has an entry of its own within the 12-bit field
    entries = {lattice_entry(i, j, k) for i in range(NODES) for j in range(NODES) for k in range(NODES)}
    check(len(entries) == NODES ** 3 and max(entries) < 4096,
          "lattice entries of %d nodes are not distinct 12-bit values" % NODES)

    # Unknown node in the cell gives no result
    partial = Tables()
    partial.lattice[(0, 0, 0)] = (1, 2, 3)
    check(map_pixel(partial, (0, 0, 0)) is None, "unknown corner not reported")

    for message in failures:
        print("FAIL " + message)
    print("self-test: %d passed, %d failed" % (passed[0], len(failures)))
    return not failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Udine-LUT reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against the rules")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reciprocal", type=int, metavar="WIDTH", help="print m and s of a width")
    args = parser.parse_args()
    if args.reciprocal is not None:
        mantissa, shift = reciprocal(args.reciprocal)
        print("m %d s %d" % (mantissa, shift))
        return 0
    if args.self_test:
        return 0 if self_test(args.seed) else 1
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
