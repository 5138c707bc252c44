# Ridge classes on whole shapes

import numpy as np
import pytest

from model.distance import width
from model.images import (CROSS, EVEN_LINE, EVEN_TEE, LINE_END, LINE_END_ROW, ODD_TEE, PLANE,
                          PLANE_TOP, SHAPES_WIDTH, Canvas, shapes)
from model.ridge import class_flags, ridge_test

ROWS = 36
MIN_WIDTH = 6
BODY_ROW = 30


# a line 10 pixels wide on a canvas of its own, ending in row 10
WIDE_LINE = 8
WIDE_END_ROW = 10


def classes(image):
    widths = width(image)
    ridge, count, crossing = ridge_test(image, widths)
    flags = class_flags(image, widths, ridge, count, crossing, MIN_WIDTH, 0, 0, 0)
    return image, widths, ridge, count, crossing, flags


@pytest.fixture(scope="module")
def drawn():
    canvas = Canvas(ROWS, SHAPES_WIDTH)
    shapes(canvas, 0)
    return classes(canvas.image)


@pytest.fixture(scope="module")
def wide_end():
    canvas = Canvas(ROWS, 32)
    canvas.vertical(WIDE_LINE, 10, y=WIDE_END_ROW)
    return classes(canvas.image)


def test_even_line_has_two_ridge_columns(drawn):
    # widths across are 2, 4, 4, 2 and both middle columns tie
    _, widths, ridge, count, crossing, flags = drawn
    columns = slice(EVEN_LINE, EVEN_LINE + 4)
    assert widths[BODY_ROW, columns].tolist() == [2, 4, 4, 2]
    assert ridge[BODY_ROW, columns].tolist() == [False, True, True, False]
    assert flags[0, BODY_ROW, columns].tolist() == [False, True, True, False]
    assert count[BODY_ROW, EVEN_LINE + 1] == 5
    assert crossing[BODY_ROW, EVEN_LINE + 1] == 1
    assert not flags[3:, 1:-1, columns].any()


def test_odd_line_has_one_ridge_column(drawn):
    _, widths, ridge, count, crossing, flags = drawn
    columns = slice(LINE_END, LINE_END + 3)
    assert widths[BODY_ROW, columns].tolist() == [2, 4, 2]
    assert ridge[BODY_ROW, columns].tolist() == [False, True, False]
    assert (count[BODY_ROW, LINE_END + 1], crossing[BODY_ROW, LINE_END + 1]) == (2, 2)
    assert flags[0, BODY_ROW, columns].tolist() == [False, True, False]


def test_line_end_is_an_end_point(drawn):
    # the end row's corners see three wider or equal neighbors in one run, and
    # the center of the next row sees only its southern neighbor
    _, _, _, _, _, flags = drawn
    columns = slice(LINE_END, LINE_END + 3)
    ends = np.argwhere(flags[3, :, columns])
    assert ends.tolist() == [[LINE_END_ROW, 0], [LINE_END_ROW, 2], [LINE_END_ROW + 1, 1]]
    assert not flags[4, :, columns].any()


def test_plane_interior_is_no_ridge(drawn):
    image, widths, ridge, _, _, flags = drawn
    rows = slice(PLANE_TOP + 15, ROWS - 1)
    columns = slice(PLANE + 15, SHAPES_WIDTH - 10 - 15)
    assert image[rows, columns].all()
    assert (widths[rows, columns] == 30).all()
    assert not ridge[rows, columns].any()
    assert not flags[:, rows, columns].any()


def test_tee_of_odd_lines_is_a_junction(drawn):
    # the center of the bar under the stem has wider or equal neighbors north,
    # east and west, three runs round the ring
    _, _, _, count, crossing, flags = drawn
    center = (19, ODD_TEE + 1)
    assert (count[center], crossing[center]) == (3, 3)
    assert np.argwhere(flags[4, :, ODD_TEE - 10:ODD_TEE + 16]).tolist() == [[19, 11]]


def test_wide_line_end_corners_are_below_minimum_width(wide_end):
    # the widths of the last rows are counted to the end edge, and the pixels
    # at the corners are ridges of width 2 or 4; the last row of the canvas is
    # the edge of the swath and is left out
    _, widths, _, _, _, flags = wide_end
    columns = slice(WIDE_LINE, WIDE_LINE + 10)
    assert widths[WIDE_END_ROW, columns].tolist() == [2] * 10
    assert widths[BODY_ROW, columns].tolist() == [2, 4, 6, 8, 10, 10, 8, 6, 4, 2]
    assert flags[0, WIDE_END_ROW:WIDE_END_ROW + 3, columns].astype(int).tolist() == [
        [1, 1, 0, 0, 0, 0, 0, 0, 1, 1],
        [1, 1, 1, 0, 0, 0, 0, 1, 1, 1],
        [0, 1, 0, 0, 0, 0, 0, 0, 1, 0]]
    assert flags[0, :-1].sum() == 12


# The four cases below fail, and are listed in the verification plan under
# known weaknesses. From the 3x3 window alone a neighbor cannot be told to be a
# ridge pixel itself, so widths that rise toward a branch point or away from a
# corner look like the end of a ridge. At the end of a wide line the pixels at
# the corners are ridges, and their widths, counted to the end edge, fall below
# the minimum width.

@pytest.mark.xfail(strict=True, reason="a crossing of odd lines gives end points and no junction")
def test_cross_of_odd_lines_is_a_junction(drawn):
    _, _, _, _, _, flags = drawn
    columns = slice(CROSS - 10, CROSS + 16)
    assert flags[4, 8:15, columns].any()
    assert not flags[3, 8:15, CROSS - 5:CROSS + 8].any()


@pytest.mark.xfail(strict=True, reason="a tee of even lines gives end points and no junction")
def test_tee_of_even_lines_is_a_junction(drawn):
    _, _, _, _, _, flags = drawn
    assert flags[4, 18:25, EVEN_TEE - 10:EVEN_TEE + 16].any()


@pytest.mark.xfail(strict=True, reason="a convex corner gives an end point in every row of its bisector")
def test_plane_corner_is_no_end_point(drawn):
    _, _, _, _, _, flags = drawn
    assert not flags[3, PLANE_TOP:PLANE_TOP + 15, PLANE:PLANE + 15].any()


@pytest.mark.xfail(strict=True, reason="the corners at the end of a wide line are flagged in class 0")
def test_wide_line_end_is_not_below_minimum_width(wide_end):
    _, _, _, _, _, flags = wide_end
    assert not flags[0, :-1].any()
