# Ridge and class tests

import numpy as np

from model.distance import width
from model.ridge import (Planes, across_test, beat_masks, class_flags, ridge_test, skeleton_test, slope_test,
                         tip_test)

# 3x3 windows, center at (1, 1)
COPPER = np.ones((3, 3), dtype=bool)


def window(rows):
    return np.array(rows, dtype=np.int16)


def center(image, width):
    return bool(ridge_test(image, width)[1, 1])


def falls(image, width):
    return bool(slope_test(image, width)[1, 1])


def flags(image, width, min_width=0, nominal=0, nick_tol=0, min_space=0):
    ridge = ridge_test(image, width)
    slope = slope_test(image, width)
    end_point, junction = skeleton_test(image, ridge, slope, tip_test(image, width))
    planes = Planes(ridge, slope, across_test(image, width), end_point, junction)
    return class_flags(image, width, planes, min_width, nominal, nick_tol, min_space)[:, 1, 1].tolist()


def marks(rows):
    return np.array([[character == "#" for character in row] for row in rows])


def skeleton(rows, falling=None):
    # every pixel passes the tip test here
    ridge = marks(rows)
    slope = np.zeros_like(ridge) if falling is None else marks(falling)
    return skeleton_test(np.ones_like(ridge), ridge, slope, np.ones_like(ridge))


def test_ridge_across_a_line():
    assert center(COPPER, window([[2, 4, 2], [2, 4, 2], [2, 4, 2]])) is True


def test_plateau_is_not_a_ridge():
    assert center(COPPER, window([[4] * 3] * 3)) is False


def test_slope_is_not_a_ridge():
    assert center(COPPER, window([[4, 6, 4], [4, 4, 4], [4, 2, 4]])) is False


def test_opposite_polarity_neighbor_counts_as_zero():
    image = COPPER.copy()
    image[1, 0] = False
    width = window([[4, 4, 4], [30, 4, 4], [4, 4, 4]])
    assert center(image, width) is True
    assert center(COPPER, width) is False


def test_outside_neighbor_repeats_the_center():
    image = np.ones((2, 3), dtype=bool)
    assert not ridge_test(image, window([[4, 4, 4], [4, 4, 4]])).any()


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


def test_space_ridge_takes_the_space_class_only():
    width = window([[2, 4, 2], [2, 4, 2], [2, 4, 2]])
    assert flags(~COPPER, width, min_width=31, nominal=31, min_space=5) == [False, False, True, False, False]


# slope test

def test_ridge_falling_toward_a_corner_has_no_width_class():
    # the bisector of a convex corner: wider to the south-east, narrower on
    # the three neighbors opposite
    width = window([[2, 2, 4], [2, 4, 4], [4, 4, 6]])
    assert center(COPPER, width) is True
    assert falls(COPPER, width) is True
    assert flags(COPPER, width, min_width=6, nominal=10)[:3] == [False] * 3


def test_ridge_along_a_line_keeps_its_width_class():
    width = window([[2, 4, 2], [2, 4, 2], [2, 4, 2]])
    assert falls(COPPER, width) is False
    assert flags(COPPER, width, min_width=6)[0] is True


def test_neck_keeps_its_width_class():
    # wider to the north and the south: no side falls away from a wider neighbor
    width = window([[2, 6, 4], [2, 4, 2], [4, 6, 2]])
    assert center(COPPER, width) is True
    assert falls(COPPER, width) is False
    assert flags(COPPER, width, min_width=6)[0] is True


def test_equal_neighbor_opposite_stops_the_fall():
    assert falls(COPPER, window([[2, 4, 4], [2, 4, 4], [4, 4, 6]])) is False


def test_other_polarity_opposite_counts_as_narrower():
    image = COPPER.copy()
    image[0, :] = False
    image[1, 0] = False
    width = window([[30, 30, 30], [30, 4, 4], [4, 4, 6]])
    assert falls(image, width) is True
    assert flags(image, width, min_width=6)[0] is False


def test_wider_neighbor_of_the_other_polarity_is_no_fall():
    image = COPPER.copy()
    image[2, 2] = False
    assert falls(image, window([[2, 2, 4], [2, 4, 4], [4, 4, 30]])) is False


def test_outside_neighbor_opposite_counts_as_narrower():
    # a line's corner pixel in the last row of a swath
    image = np.array([[False, True, True], [False, True, True]])
    width = window([[8, 2, 4], [8, 2, 4]])
    assert ridge_test(image, width)[1, 1]
    assert slope_test(image, width)[1, 1]


def test_outside_neighbor_across_the_edge_stops_the_fall():
    # a neck pixel in the last row of a swath, wider to the north
    image = np.ones((2, 3), dtype=bool)
    assert not slope_test(image, window([[2, 8, 2], [2, 4, 2]]))[1, 1]


def test_outside_corner_neighbor_stops_the_fall():
    # the south-west neighbor is outside in both row and column
    image = np.ones((2, 2), dtype=bool)
    assert not slope_test(image, window([[2, 8], [4, 6]]))[1, 0]


def test_outside_neighbor_is_never_wider():
    # the middle of a line that crosses the swath edge keeps its width class
    image = np.ones((2, 3), dtype=bool)
    assert slope_test(image, window([[2, 4, 2], [2, 4, 2]]))[:, 1].tolist() == [False, False]


def test_space_ridge_falling_toward_a_corner_has_no_width_class():
    width = window([[2, 2, 4], [2, 4, 4], [4, 4, 6]])
    assert flags(~COPPER, width, min_space=6) == [False] * 5


# across test, on rows of five pixels with the center at column 2

def across_row(widths, image=None):
    width = window([widths])
    image = np.ones(width.shape, dtype=bool) if image is None else np.array([image])
    return bool(across_test(image, width)[0, 2])


def test_narrower_on_both_sides_is_across():
    assert across_row([2, 2, 4, 2, 2]) is True


def test_two_equal_pixels_between_narrower_ones_are_across():
    assert across_row([2, 4, 4, 2, 2]) is True
    assert across_row([2, 2, 4, 4, 2]) is True


def test_longer_plateau_is_not_across():
    assert across_row([2, 4, 4, 4, 2]) is False
    assert across_row([4, 4, 4, 2, 2]) is False


def test_wider_neighbor_is_not_across():
    assert across_row([2, 2, 4, 6, 2]) is False


def test_other_polarity_counts_as_narrower():
    assert across_row([30, 30, 4, 30, 30], image=[False, False, True, False, False]) is True
    assert across_row([30, 4, 4, 30, 30], image=[False, True, True, False, False]) is True


def test_outside_pixel_is_never_narrower():
    image = np.ones((1, 3), dtype=bool)
    assert not across_test(image, window([[4, 4, 2]]))[0, 0]
    assert not across_test(image, window([[2, 4, 4]]))[0, 2]


def test_across_test_reads_the_column_too():
    width = window([[2], [2], [4], [4], [2]])
    assert across_test(np.ones(width.shape, dtype=bool), width)[2, 0]


def test_falling_pixel_narrow_across_keeps_its_width_class():
    # the middle row of a spur 3 pixels wide and 2 long off a line 10 pixels wide
    image = np.zeros((12, 12), dtype=bool)
    image[:, :8] = True
    image[4:7, 8:10] = True
    widths = width(image)
    assert ridge_test(image, widths)[5, 8] and slope_test(image, widths)[5, 8]
    assert across_test(image, widths)[5, 8]


# end points and junctions, on ridge planes drawn with #

def test_end_point_has_one_run_of_at_most_three():
    end_point, _ = skeleton([".....",
                             "..#..",
                             "..#..",
                             "..#..",
                             "....."])
    assert end_point[1, 2] and end_point[3, 2] and not end_point[2, 2]


def test_four_neighbors_in_one_run_are_not_an_end():
    end_point, _ = skeleton(["......",
                             "..##..",
                             ".####.",
                             "......"])
    assert not end_point[1, 2]
    assert not end_point[2, 2]


def test_outside_neighbor_counts_as_a_ridge_pixel():
    end_point, _ = skeleton(["..#..",
                             "..#..",
                             "....."])
    assert not end_point[0, 2]
    assert end_point[1, 2]


def test_junction_has_three_runs_on_the_outer_ring():
    _, junction = skeleton([".......",
                            "...#...",
                            "...#...",
                            "#######",
                            ".......",
                            "......."])
    assert junction[3, 3]
    assert not junction[3, 0] and not junction[1, 3]


def test_two_pixel_ridges_count_once():
    _, junction = skeleton(["...##...",
                            "...##...",
                            "...##...",
                            "########",
                            "########",
                            "........",
                            "........"])
    assert junction[3, 3] and junction[3, 4]
    assert not junction[0, 3] and not junction[4, 0]


def test_falling_pixels_are_no_branch():
    rows = ["#.....#",
            ".#...#.",
            "..#.#..",
            "...#...",
            "...#...",
            "...#...",
            "......."]
    falling = ["#.....#",
               ".#...#.",
               "..#.#..",
               ".......",
               ".......",
               ".......",
               "......."]
    assert skeleton(rows)[1][3, 3]
    assert not skeleton(rows, falling)[1][3, 3]


def test_outer_ring_repeats_the_edge_row():
    # a line along the first row gives no junction where the outer ring leaves the image
    _, junction = skeleton(["........",
                            "########",
                            "........",
                            "........"])
    assert not junction.any()


def test_space_ridge_is_never_an_end_or_junction():
    ridge = marks([".....", "..#..", "..#..", "#####", "....."])
    image = np.zeros(ridge.shape, dtype=bool)
    end_point, junction = skeleton_test(image, ridge, np.zeros_like(ridge), np.ones_like(ridge))
    assert not end_point.any() and not junction.any()


def test_tip_test_takes_one_run_of_at_most_three_wider_neighbors():
    assert tip_test(COPPER, window([[1, 3, 1], [1, 3, 1], [1, 1, 1]]))[1, 1]
    assert not tip_test(COPPER, window([[1, 3, 3], [1, 3, 3], [1, 1, 3]]))[1, 1]
    assert not tip_test(COPPER, window([[1, 3, 1], [1, 3, 1], [1, 3, 1]]))[1, 1]


def test_end_point_needs_the_tip_test():
    ridge = marks(["...", ".#.", "..."])
    image = np.ones(ridge.shape, dtype=bool)
    end_point, _ = skeleton_test(image, ridge, np.zeros_like(ridge), np.zeros_like(ridge))
    assert not end_point.any()


def test_parallel_ridges_two_apart_count_once():
    # the edges of the saturated plateau of a line 31 pixels wide
    _, junction = skeleton(["..#.#..",
                            "..#.#..",
                            "..#.#..",
                            "..#.#..",
                            "..#.#.."])
    assert not junction.any()


def test_beat_mask_bit_order():
    pixels = np.zeros((5, 48), dtype=bool)
    pixels[0, 16] = True
    pixels[0, 31] = True
    pixels[4, 0] = True
    masks = beat_masks(pixels)
    assert masks[0].tolist() == [0, 0x8001, 0]
    assert masks[4].tolist() == [1, 0, 0]
