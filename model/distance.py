"""Distance transforms"""

import numpy as np

from .params import DEPTH


def down_distance(image, depth=DEPTH):
    rows = image.shape[0]
    down = np.full(image.shape, depth, dtype=np.int16)

    # take the nearest opposite row, so the smallest offset is written last
    for offset in range(depth, 0, -1):
        if offset >= rows:
            continue
        differs = image[offset:] != image[:-offset]
        down[:-offset] = np.where(differs, offset, down[:-offset])
    return down


def up_distance(image, depth=DEPTH):
    up = np.empty(image.shape, dtype=np.int16)
    up[0] = depth
    for row in range(1, image.shape[0]):
        run = np.minimum(up[row - 1] + 1, depth)
        up[row] = np.where(image[row - 1] != image[row], 1, run)
    return up


def vertical_distance(image, depth=DEPTH):
    image = np.asarray(image, dtype=bool)
    return np.minimum(up_distance(image, depth), down_distance(image, depth))


def city_chess(image, vertical, depth=DEPTH):
    image = np.asarray(image, dtype=bool)
    columns = image.shape[1]
    city = np.full(image.shape, depth, dtype=np.int16)
    chess = np.full(image.shape, depth, dtype=np.int16)

    for offset in range(-(depth - 1), depth):
        span = columns - abs(offset)
        if span <= 0:
            continue
        if offset >= 0:
            center = slice(0, span)
            neighbor = slice(offset, columns)
        else:
            center = slice(-offset, columns)
            neighbor = slice(0, span)
        same = image[:, neighbor] == image[:, center]
        run = np.where(same, vertical[:, neighbor], 0)
        city[:, center] = np.minimum(city[:, center], abs(offset) + run)
        chess[:, center] = np.minimum(chess[:, center], np.maximum(abs(offset), run))
    return city, chess


def city_chess_thermometer(image, vertical, depth=DEPTH):
    """The RTL's form: count the thresholds k that are not yet beaten."""
    image = np.asarray(image, dtype=bool)
    rows, columns = image.shape
    city = np.zeros(image.shape, dtype=np.int16)
    chess = np.zeros(image.shape, dtype=np.int16)
    padded_image = np.zeros((rows, columns + 2 * depth), dtype=bool)
    padded_run = np.zeros((rows, columns + 2 * depth), dtype=np.int16)
    inside = np.zeros((rows, columns + 2 * depth), dtype=bool)
    padded_image[:, depth:depth + columns] = image
    padded_run[:, depth:depth + columns] = vertical
    inside[:, depth:depth + columns] = True

    for threshold in range(1, depth + 1):
        city_below = np.zeros(image.shape, dtype=bool)
        chess_below = np.zeros(image.shape, dtype=bool)
        for offset in range(-(threshold - 1), threshold):
            window = slice(depth + offset, depth + offset + columns)
            present = inside[:, window]
            run = np.where(padded_image[:, window] == image, padded_run[:, window], 0)
            city_below |= present & (run < threshold - abs(offset))
            chess_below |= present & (run < threshold)
        city += ~city_below
        chess += ~chess_below
    return city, chess


def width(image, depth=DEPTH):
    vertical = vertical_distance(image, depth)
    city, chess = city_chess(image, vertical, depth)
    return city + chess
