"""Ridge test and rule classes"""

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


def ridge_test(image, width):
    """Return the ridge flags, the continuation count k and the crossing count."""
    width = np.asarray(width, dtype=np.int16)
    present, neighbor_width = neighbor_planes(image, width)
    window_width = np.where(present, neighbor_width, 0)

    ridge = np.zeros(width.shape, dtype=bool)
    for first, second in AXES:
        not_below = (width >= window_width[first]) & (width >= window_width[second])
        above_one = (width > window_width[first]) | (width > window_width[second])
        ridge |= not_below & above_one

    continuation = present & (neighbor_width >= width)
    count = continuation.sum(axis=0)
    crossing = np.zeros(width.shape, dtype=np.int16)
    for index in range(8):
        following = (index + 1) % 8
        crossing += ~continuation[index] & continuation[following]
    return ridge, count, crossing


def class_flags(image, width, ridge, count, crossing, min_width, nominal, nick_tol, min_space):
    """Flags of the five classes, with scalar or per-column limits."""
    copper = np.asarray(image, dtype=bool)
    width = np.asarray(width, dtype=np.int32)
    flags = np.empty((5,) + width.shape, dtype=bool)
    flags[0] = ridge & copper & (width < np.asarray(min_width))
    flags[1] = ridge & copper & (width + np.asarray(nick_tol) < np.asarray(nominal))
    flags[2] = ridge & ~copper & (width < np.asarray(min_space))
    flags[3] = ridge & copper & (count <= 3) & (crossing <= 1)
    flags[4] = ridge & copper & (crossing >= 3)
    return flags


def beat_masks(flags):
    """Pack pixel flags into one 16-bit mask per beat, bit i for column 16c + i."""
    *outer, columns = flags.shape
    beats = flags.reshape(*outer, columns // 16, 16).astype(np.uint32)
    weights = (1 << np.arange(16, dtype=np.uint32))
    return (beats * weights).sum(axis=-1).astype(np.uint32)
