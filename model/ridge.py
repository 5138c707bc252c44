"""Ridge test and rule classes"""

from collections import namedtuple

import numpy as np

# ring order, clockwise from north
NEIGHBORS = ((-1, 0), (-1, 1), (0, 1), (1, 1), (1, 0), (1, -1), (0, -1), (-1, -1))
NORTH, NORTH_EAST, EAST, SOUTH_EAST, SOUTH, SOUTH_WEST, WEST, NORTH_WEST = range(8)
AXES = ((WEST, EAST), (NORTH, SOUTH), (NORTH_WEST, SOUTH_EAST), (NORTH_EAST, SOUTH_WEST))


def neighbor_planes(image, width):
    """Presence and width of each of the eight neighbors, per pixel."""
    image = np.asarray(image, dtype=bool)
    rows, columns = image.shape
    padded_image = np.zeros((rows + 2, columns + 2), dtype=bool)
    padded_width = np.zeros((rows + 2, columns + 2), dtype=np.int16)
    inside = np.zeros((rows + 2, columns + 2), dtype=bool)
    padded_image[1:-1, 1:-1] = image
    padded_width[1:-1, 1:-1] = width
    inside[1:-1, 1:-1] = True

    present = np.empty((8, rows, columns), dtype=bool)
    neighbor_width = np.empty((8, rows, columns), dtype=np.int16)
    for index, (row_step, column_step) in enumerate(NEIGHBORS):
        window = (slice(1 + row_step, 1 + row_step + rows),
                  slice(1 + column_step, 1 + column_step + columns))
        # an outside neighbor repeats the center
        present[index] = ~inside[window] | (padded_image[window] == image)
        neighbor_width[index] = np.where(inside[window], padded_width[window], width)
    return present, neighbor_width


def outside_planes(shape):
    """Whether each of the eight neighbors lies in a row or a column outside the image, per pixel."""
    rows, columns = shape
    row = np.arange(rows)[:, None]
    column = np.arange(columns)[None, :]
    row_outside = np.empty((8, rows, columns), dtype=bool)
    column_outside = np.empty((8, rows, columns), dtype=bool)
    for index, (row_step, column_step) in enumerate(NEIGHBORS):
        row_outside[index] = np.broadcast_to((row + row_step < 0) | (row + row_step >= rows), (rows, columns))
        column_outside[index] = np.broadcast_to((column + column_step < 0) | (column + column_step >= columns),
                                                (rows, columns))
    return row_outside, column_outside


def ridge_test(image, width):
    """Return the ridge flags."""
    width = np.asarray(width, dtype=np.int16)
    present, neighbor_width = neighbor_planes(image, width)
    window_width = np.where(present, neighbor_width, 0)

    ridge = np.zeros(width.shape, dtype=bool)
    for first, second in AXES:
        not_below = (width >= window_width[first]) & (width >= window_width[second])
        above_one = (width > window_width[first]) | (width > window_width[second])
        ridge |= not_below & above_one
    return ridge


def slope_test(image, width):
    """Return the pixels whose ridge falls toward a corner or a line end.

    Such a pixel has an inside neighbor of its polarity that is wider, and each
    of the three neighbors opposite that one is narrower, of the other polarity,
    or outside along the edge that the wider neighbor runs beside.
    """
    width = np.asarray(width, dtype=np.int16)
    present, neighbor_width = neighbor_planes(image, width)
    row_outside, column_outside = outside_planes(width.shape)
    inside = ~row_outside & ~column_outside
    wider = inside & present & (neighbor_width > width)
    narrower = inside & (~present | (neighbor_width < width))
    slope = np.zeros(width.shape, dtype=bool)
    for index in range(8):
        along_row = index in (EAST, WEST)
        along_column = index in (NORTH, SOUTH)
        falls = narrower | (row_outside & ~column_outside & along_row) | (column_outside & ~row_outside & along_column)
        slope |= (wider[index] & falls[(index + 3) % 8] & falls[(index + 4) % 8] & falls[(index + 5) % 8])
    return slope


def axis_widths(image, width, steps):
    """Window widths of the pixels at the given steps along one axis, per pixel.

    A pixel of the other polarity counts as 0, and an outside pixel repeats the center.
    """
    image = np.asarray(image, dtype=bool)
    rows, columns = image.shape
    pad = max(max(abs(row_step), abs(column_step)) for row_step, column_step in steps)
    padded_image = np.zeros((rows + 2 * pad, columns + 2 * pad), dtype=bool)
    padded_width = np.zeros((rows + 2 * pad, columns + 2 * pad), dtype=np.int16)
    inside = np.zeros((rows + 2 * pad, columns + 2 * pad), dtype=bool)
    padded_image[pad:-pad, pad:-pad] = image
    padded_width[pad:-pad, pad:-pad] = width
    inside[pad:-pad, pad:-pad] = True
    planes = []
    for row_step, column_step in steps:
        window = (slice(pad + row_step, pad + row_step + rows),
                  slice(pad + column_step, pad + column_step + columns))
        same = padded_image[window] == image
        planes.append(np.where(inside[window], np.where(same, padded_width[window], 0), width))
    return planes


def across_test(image, width):
    """Return the pixels that are narrow across a row or a column.

    Along the row or the column, the pixel and at most one equal neighbor lie
    between two narrower pixels, so that the width falls on both sides within
    two pixels. A bisector of a corner has a longer plateau along the row and
    the column, while the base of a short spur or notch has none.
    """
    width = np.asarray(width, dtype=np.int16)
    across = np.zeros(width.shape, dtype=bool)
    for axis in (((0, -1), (0, -2), (0, 1), (0, 2)), ((-1, 0), (-2, 0), (1, 0), (2, 0))):
        near_a, far_a, near_b, far_b = axis_widths(image, width, axis)
        strict = (near_a < width) & (near_b < width)
        plateau_b = (near_a < width) & (near_b == width) & (far_b < width)
        plateau_a = (near_b < width) & (near_a == width) & (far_a < width)
        across |= strict | plateau_a | plateau_b
    return across


# ring of radius 2, clockwise from the north-west corner
OUTER_RING = ((-2, -2), (-2, -1), (-2, 0), (-2, 1), (-2, 2), (-1, 2), (0, 2), (1, 2),
              (2, 2), (2, 1), (2, 0), (2, -1), (2, -2), (1, -2), (0, -2), (-1, -2))


def ring_bits(plane, ring, outside=None):
    """The plane's bits at each step of the ring, per pixel.

    An outside pixel takes the value outside, or with None repeats the nearest
    inside pixel of its column or row.
    """
    plane = np.asarray(plane, dtype=bool)
    rows, columns = plane.shape
    bits = np.empty((len(ring),) + plane.shape, dtype=bool)
    row = np.arange(rows)[:, None]
    column = np.arange(columns)[None, :]
    for index, (row_step, column_step) in enumerate(ring):
        clamped = plane[np.clip(row + row_step, 0, rows - 1), np.clip(column + column_step, 0, columns - 1)]
        if outside is None:
            bits[index] = clamped
        else:
            inside = ((row + row_step >= 0) & (row + row_step < rows)
                      & (column + column_step >= 0) & (column + column_step < columns))
            bits[index] = np.where(inside, clamped, outside)
    return bits


def runs(bits):
    """Number of runs of set bits round a ring."""
    count = np.zeros(bits.shape[1:], dtype=np.int16)
    for index in range(len(bits)):
        count += ~bits[index] & bits[(index + 1) % len(bits)]
    return count


def tip_test(image, width):
    """Return the pixels whose wider or equal neighbors lie in one run of at most three.

    These are the continuation neighbors: present, with a width at least the
    center's, outside ones included. Release 2.0 took such a ridge pixel as an
    end point.
    """
    width = np.asarray(width, dtype=np.int16)
    present, neighbor_width = neighbor_planes(image, width)
    continuation = present & (neighbor_width >= width)
    return (continuation.sum(axis=0) <= 3) & (runs(continuation) <= 1)


def close_gaps(bits):
    """Set every ring bit whose two ring neighbors are set."""
    closed = bits.copy()
    for index in range(len(bits)):
        closed[index] |= bits[index - 1] & bits[(index + 1) % len(bits)]
    return closed


def skeleton_test(image, ridge, slope, tip):
    """Return the end points and junctions of the copper ridges.

    An end point is a copper ridge pixel that passes the tip test and has at
    most three copper ridge neighbors, all in one run round the ring, where an
    outside neighbor counts as one. A junction is a copper ridge pixel whose
    ring of radius 2 holds at least three runs of copper ridge pixels that do
    not fall toward an end, once each gap of one pixel between two of them is
    closed. A branch two pixels wide and two parallel ridges two pixels apart
    then count once, and the bisectors of a line end count as no branch.
    Outside, that ring repeats the nearest inside pixel.
    """
    copper_ridge = np.asarray(ridge, dtype=bool) & np.asarray(image, dtype=bool)
    level = copper_ridge & ~np.asarray(slope, dtype=bool)
    inner = ring_bits(copper_ridge, NEIGHBORS, outside=True)
    end_point = copper_ridge & np.asarray(tip, dtype=bool) & (runs(inner) <= 1) & (inner.sum(axis=0) <= 3)
    junction = copper_ridge & (runs(close_gaps(ring_bits(level, OUTER_RING))) >= 3)
    return end_point, junction


Planes = namedtuple("Planes", "ridge slope across end_point junction")


def ridge_planes(image, width):
    """Every test of the ridge unit on a whole image."""
    ridge = ridge_test(image, width)
    slope = slope_test(image, width)
    across = across_test(image, width)
    end_point, junction = skeleton_test(image, ridge, slope, tip_test(image, width))
    return Planes(ridge, slope, across, end_point, junction)


def class_flags(image, width, planes, min_width, nominal, nick_tol, min_space):
    """Flags of the five classes, with scalar or per-column limits."""
    copper = np.asarray(image, dtype=bool)
    width = np.asarray(width, dtype=np.int32)
    sized = planes.ridge & (~planes.slope | planes.across)
    flags = np.empty((5,) + width.shape, dtype=bool)
    flags[0] = sized & copper & (width < np.asarray(min_width))
    flags[1] = sized & copper & (width + np.asarray(nick_tol) < np.asarray(nominal))
    flags[2] = sized & ~copper & (width < np.asarray(min_space))
    flags[3] = planes.end_point
    flags[4] = planes.junction
    return flags


def beat_masks(flags):
    """Pack pixel flags into one 16-bit mask per beat, bit i for column 16c + i."""
    *outer, columns = flags.shape
    beats = flags.reshape(*outer, columns // 16, 16).astype(np.uint32)
    weights = (1 << np.arange(16, dtype=np.uint32))
    return (beats * weights).sum(axis=-1).astype(np.uint32)
