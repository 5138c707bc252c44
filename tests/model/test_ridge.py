# Ridge and class tests

import numpy as np

from model.ridge import beat_masks, class_flags, ridge_test

# 3x3 windows, center at (1, 1)
COPPER = np.ones((3, 3), dtype=bool)


def window(rows):
    return np.array(rows, dtype=np.int16)


def center(image, width):
    ridge, count, crossing = ridge_test(image, width)
    return bool(ridge[1, 1]), int(count[1, 1]), int(crossing[1, 1])


def flags(image, width, min_width=0, nominal=0, nick_tol=0, min_space=0):
    ridge, count, crossing = ridge_test(image, width)
    return class_flags(image, width, ridge, count, crossing,
                       min_width, nominal, nick_tol, min_space)[:, 1, 1].tolist()


def test_ridge_across_a_line():
    width = window([[2, 4, 2], [2, 4, 2], [2, 4, 2]])
    assert center(COPPER, width) == (True, 2, 2)
    assert flags(COPPER, width) == [False] * 5


def test_plateau_is_not_a_ridge():
    assert center(COPPER, window([[4] * 3] * 3))[0] is False


def test_slope_is_not_a_ridge():
    width = window([[4, 6, 4], [4, 4, 4], [4, 2, 4]])
    assert center(COPPER, width)[0] is False


def test_opposite_polarity_neighbor_counts_as_zero():
    image = COPPER.copy()
    image[1, 0] = False
    width = window([[4, 4, 4], [30, 4, 4], [4, 4, 4]])
    assert center(image, width)[0] is True
    assert center(COPPER, width)[0] is False


def test_outside_neighbor_repeats_the_center():
    image = np.ones((2, 3), dtype=bool)
    ridge, count, _ = ridge_test(image, window([[4, 4, 4], [4, 4, 4]]))
    assert not ridge.any()
    assert count[0, 1] == 8


def test_line_into_the_swath_edge_is_no_end_point():
    image = np.ones((2, 3), dtype=bool)
    width = window([[2, 4, 2], [2, 4, 2]])
    ridge, count, crossing = ridge_test(image, width)
    assert ridge[0, 1] and ridge[1, 1]
    assert (count[0, 1], crossing[0, 1]) == (4, 2)
    flagged = class_flags(image, width, ridge, count, crossing, 0, 0, 0, 0)
    assert not flagged[3].any() and not flagged[4].any()


def test_end_point():
    width = window([[1, 3, 1], [1, 3, 1], [1, 1, 1]])
    assert center(COPPER, width) == (True, 1, 1)
    assert flags(COPPER, width) == [False, False, False, True, False]


def test_four_neighbors_in_one_run_are_not_an_end():
    width = window([[1, 3, 3], [1, 3, 3], [1, 1, 3]])
    assert center(COPPER, width) == (True, 4, 1)
    assert flags(COPPER, width)[3] is False


def test_junction():
    width = window([[1, 2, 1], [1, 2, 1], [2, 1, 2]])
    assert center(COPPER, width) == (True, 3, 3)
    assert flags(COPPER, width) == [False, False, False, False, True]


def test_space_ridge_is_never_an_end_or_junction():
    width = window([[1, 2, 1], [1, 2, 1], [2, 1, 2]])
    space = ~COPPER
    assert flags(space, width, min_space=3) == [False, False, True, False, False]
    assert flags(space, width, min_space=2) == [False, False, False, False, False]


def test_limits_are_strict():
    width = window([[2, 4, 2], [2, 4, 2], [2, 4, 2]])
    assert flags(COPPER, width, min_width=4)[0] is False
    assert flags(COPPER, width, min_width=5)[0] is True
    assert flags(COPPER, width, nominal=7, nick_tol=2)[1] is True
    assert flags(COPPER, width, nominal=6, nick_tol=2)[1] is False
    assert flags(COPPER, width, min_space=31)[2] is False


def test_nick_sum_does_not_wrap():
    width = window([[2, 4, 2], [2, 4, 2], [2, 4, 2]])
    assert flags(COPPER, width, nominal=31, nick_tol=31)[1] is False


def test_beat_mask_bit_order():
    pixels = np.zeros((5, 48), dtype=bool)
    pixels[0, 16] = True
    pixels[0, 31] = True
    pixels[4, 0] = True
    masks = beat_masks(pixels)
    assert masks[0].tolist() == [0, 0x8001, 0]
    assert masks[4].tolist() == [1, 0, 0]
