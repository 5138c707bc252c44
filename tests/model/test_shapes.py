# Ridge classes on whole shapes

import numpy as np
import pytest

from model.distance import width
from model.images import (CROSS, EVEN_LINE, EVEN_TEE, LINE_END, LINE_END_ROW, ODD_TEE, PLANE,
                          PLANE_TOP, SHAPES_WIDTH, Canvas, shapes)
from model.ridge import class_flags, ridge_planes

ROWS = 36
MIN_WIDTH = 6
BODY_ROW = 30


# a line 10 pixels wide on a canvas of its own, ending in row 10
WIDE_LINE = 8
WIDE_END_ROW = 10


def classes(image, min_width=MIN_WIDTH, nominal=0, nick_tol=0, min_space=0):
    widths = width(image)
    planes = ridge_planes(image, widths)
    flags = class_flags(image, widths, planes, min_width, nominal, nick_tol, min_space)
    return image, widths, planes, flags


def rule_classes(image):
    """Flags with min_width 6, nominal 10, nick tolerance 1 and min_space 6."""
    return classes(image, 6, 10, 1, 6)[3]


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
    _, widths, planes, flags = drawn
    columns = slice(EVEN_LINE, EVEN_LINE + 4)
    assert widths[BODY_ROW, columns].tolist() == [2, 4, 4, 2]
    assert planes.ridge[BODY_ROW, columns].tolist() == [False, True, True, False]
    assert flags[0, BODY_ROW, columns].tolist() == [False, True, True, False]
    assert not flags[3:, :, columns].any()


def test_odd_line_has_one_ridge_column(drawn):
    _, widths, planes, flags = drawn
    columns = slice(LINE_END, LINE_END + 3)
    assert widths[BODY_ROW, columns].tolist() == [2, 4, 2]
    assert planes.ridge[BODY_ROW, columns].tolist() == [False, True, False]
    assert flags[0, BODY_ROW, columns].tolist() == [False, True, False]


def test_line_end_is_an_end_point(drawn):
    # the end row's corners have three copper ridge neighbors in one run
    _, _, _, flags = drawn
    columns = slice(LINE_END, LINE_END + 3)
    assert np.argwhere(flags[3, :, columns]).tolist() == [[LINE_END_ROW, 0], [LINE_END_ROW, 2]]
    assert not flags[4, :, columns].any()


def test_lines_through_the_swath_edges_give_no_end_point(drawn):
    _, _, _, flags = drawn
    assert not flags[3:, [0, ROWS - 1]].any()


def test_plane_interior_is_no_ridge(drawn):
    image, widths, planes, flags = drawn
    rows = slice(PLANE_TOP + 15, ROWS - 1)
    columns = slice(PLANE + 15, SHAPES_WIDTH - 10 - 15)
    assert image[rows, columns].all()
    assert (widths[rows, columns] == 30).all()
    assert not planes.ridge[rows, columns].any()
    assert not flags[:, rows, columns].any()


def test_tee_of_odd_lines_is_a_junction(drawn):
    # the stem's ridge meets the bar's, three runs on the ring of radius 2
    _, _, _, flags = drawn
    assert np.argwhere(flags[4, :, ODD_TEE - 10:ODD_TEE + 16]).tolist() == [
        [18, 11], [19, 10], [19, 11], [19, 12]]
    assert not flags[3, 12:26, ODD_TEE - 5:ODD_TEE + 8].any()


def test_cross_of_odd_lines_is_a_junction(drawn):
    _, _, _, flags = drawn
    columns = slice(CROSS - 10, CROSS + 16)
    assert flags[4, 8:15, columns].any()
    assert not flags[3, 4:18, CROSS - 5:CROSS + 8].any()


def test_tee_of_even_lines_is_a_junction(drawn):
    # ridges two pixels wide count once on the ring of radius 2
    _, _, _, flags = drawn
    assert np.argwhere(flags[4, :, EVEN_TEE - 10:EVEN_TEE + 16]).tolist() == [
        [20, 11], [20, 12], [21, 11], [21, 12]]
    assert not flags[3, 14:28, EVEN_TEE - 5:EVEN_TEE + 9].any()


def test_plane_corner_is_an_end_point_at_its_tip(drawn):
    # the bisector's pixels have more than three copper ridge neighbors, the tip three
    _, _, _, flags = drawn
    assert np.argwhere(flags[3, :, PLANE:]).tolist() == [[PLANE_TOP, 0], [PLANE_TOP, SHAPES_WIDTH - PLANE - 11]]
    assert not flags[4, :, PLANE:].any()


def test_wide_line_end_corners_are_ridges_that_fall(wide_end):
    # the widths of the last rows are counted to the end edge, and the pixels
    # at the corners are ridges of width 2 or 4 that fall toward the corner
    _, widths, planes, flags = wide_end
    columns = slice(WIDE_LINE, WIDE_LINE + 10)
    assert widths[WIDE_END_ROW, columns].tolist() == [2] * 10
    assert widths[BODY_ROW, columns].tolist() == [2, 4, 6, 8, 10, 10, 8, 6, 4, 2]
    assert planes.ridge[WIDE_END_ROW:WIDE_END_ROW + 3, columns].astype(int).tolist() == [
        [1, 1, 0, 0, 0, 0, 0, 0, 1, 1],
        [1, 1, 1, 0, 0, 0, 0, 1, 1, 1],
        [0, 1, 1, 1, 0, 0, 1, 1, 1, 0]]
    assert not flags[0].any()


def test_wide_line_end_has_one_end_point_per_corner(wide_end):
    _, _, _, flags = wide_end
    assert np.argwhere(flags[3]).tolist() == [[WIDE_END_ROW, WIDE_LINE], [WIDE_END_ROW, WIDE_LINE + 9]]
    assert not flags[4].any()


@pytest.mark.parametrize("line_width", range(6, 21))
def test_line_end_has_no_width_calls(line_width):
    # a line from row 10 to the last row of a 40 x 48 image
    canvas = Canvas(40, 48)
    canvas.vertical(19, line_width, y=10)
    flags = rule_classes(canvas.image)
    assert not flags[0].any()
    assert not flags[2].any()
    if line_width >= 9:
        assert not flags[1].any()


def test_line_of_nominal_width_end_has_no_nick():
    canvas = Canvas(40, 48)
    canvas.vertical(19, 10, y=10)
    flags = rule_classes(canvas.image)
    assert flags[:3].sum() == 0
    assert flags[3].sum() == 2


def test_slot_end_has_no_space_calls():
    canvas = Canvas(40, 48)
    canvas.image[:] = True
    canvas.vertical(19, 10, y=10, value=False)
    flags = rule_classes(canvas.image)
    assert not flags[:3].any()


def test_plane_corner_has_no_width_calls(drawn):
    _, _, planes, flags = drawn
    corner = (slice(PLANE_TOP, PLANE_TOP + 15), slice(PLANE, PLANE + 15))
    assert planes.ridge[corner].any()
    assert not flags[0][corner].any()


def test_narrow_line_is_flagged_along_its_length():
    # the end row, of width 2, falls toward the row of width 4 behind it
    canvas = Canvas(40, 48)
    canvas.vertical(19, 4, y=10)
    flags = rule_classes(canvas.image)
    assert not flags[0, 10].any()
    assert flags[0, 11:, 19:23].any(axis=1).all()


def test_neck_below_minimum_width_is_flagged():
    # a line 10 pixels wide cut to 4 over rows 18 to 21
    canvas = Canvas(40, 48)
    canvas.vertical(14, 10, y=5)
    canvas.rect(14, 18, 3, 4, False)
    canvas.rect(21, 18, 3, 4, False)
    flags = rule_classes(canvas.image)
    assert flags[0, 18:22, 17:21].any(axis=1).all()
    assert not flags[0, :16].any() and not flags[0, 24:].any()


@pytest.mark.parametrize("size, flagged", [(2, 4), (3, 1)])
def test_isolated_speck_is_flagged(size, flagged):
    # the 3 x 3 speck keeps its center, of width 4; its border falls toward it
    canvas = Canvas(40, 48)
    canvas.rect(10, 10, size, size)
    flags = rule_classes(canvas.image)
    assert flags[0].sum() == flagged


def test_spur_off_a_wide_line_is_flagged():
    # a spur 2 pixels wide and 10 long off the east edge of a line 10 pixels wide
    canvas = Canvas(40, 48)
    canvas.vertical(14, 10, y=5)
    canvas.rect(24, 20, 10, 2)
    flags = rule_classes(canvas.image)
    assert flags[0, 20:22, 25:34].any(axis=0).all()


def test_nick_at_minimum_width_flags_nothing():
    # one pixel out of the edge of a line 10 pixels wide
    canvas = Canvas(40, 48)
    canvas.vertical(14, 10, y=5)
    canvas.rect(23, 20, 1, 1, False)
    flags = classes(canvas.image, 6, 0, 0, 0)[3]
    assert not flags[0].any()


@pytest.mark.parametrize("row", [0, 29])
def test_neck_in_the_edge_row_is_flagged(row):
    # a neck 4 pixels wide and one row long in the first or last row of a swath
    canvas = Canvas(30, 48)
    canvas.vertical(20, 10)
    canvas.rect(20, row, 3, 1, False)
    canvas.rect(27, row, 3, 1, False)
    flags = rule_classes(canvas.image)
    assert flags[0, row, 23:27].tolist() == [False, True, True, False]


@pytest.mark.parametrize("column", [0, 47])
def test_neck_in_the_edge_column_is_flagged(column):
    canvas = Canvas(30, 48)
    canvas.horizontal(10, 10, 0, 48)
    canvas.rect(column, 10, 1, 3, False)
    canvas.rect(column, 17, 1, 3, False)
    flags = rule_classes(canvas.image)
    assert flags[0, 13:17, column].tolist() == [False, True, True, False]


def test_short_spur_is_flagged():
    # a spur 3 pixels wide and 2 long off the east edge of a line 10 pixels wide
    # falls from the line, but its middle row is narrow across its column
    canvas = Canvas(40, 48)
    canvas.vertical(14, 10, y=5)
    canvas.rect(24, 20, 2, 3)
    flags = rule_classes(canvas.image)
    assert flags[0, 19:24, 24:27].any()


def test_short_notch_is_flagged():
    # a notch 4 pixels wide and 2 deep in the top edge of a plane
    canvas = Canvas(40, 64)
    canvas.rect(0, 10, 64, 30)
    canvas.rect(30, 10, 4, 2, False)
    flags = rule_classes(canvas.image)
    assert flags[2, 9:12, 30:34].any()
    assert not flags[0].any()


@pytest.mark.parametrize("line_width", range(3, 21))
def test_line_end_has_at_most_one_end_point_per_corner(line_width):
    canvas = Canvas(40, 48)
    canvas.vertical(19, line_width, y=10)
    flags = rule_classes(canvas.image)
    assert np.argwhere(flags[3]).tolist() == [[10, 19], [10, 19 + line_width - 1]]
    assert not flags[4].any()


def test_slot_end_has_no_end_point():
    canvas = Canvas(40, 48)
    canvas.image[:] = True
    canvas.vertical(19, 10, y=10, value=False)
    flags = rule_classes(canvas.image)
    assert not flags[:3].any()
    assert not flags[3, 11:].any() and not flags[4].any()


def slanted_trace(trace_width, angle, rows=96, columns=160):
    row, column = np.mgrid[0:rows, 0:columns]
    turn = np.radians(angle)
    across = -(column - columns / 2) * np.sin(turn) + (row - rows / 2) * np.cos(turn)
    return np.abs(across) < trace_width / 2


@pytest.mark.parametrize("angle", [10, 20, 30, 40, 50, 60, 70, 80])
@pytest.mark.parametrize("trace_width", [6, 8, 10])
def test_slanted_trace_has_no_end_point_or_junction(trace_width, angle):
    # the steps of the edges leave single ridge pixels that the tip test rejects
    flags = rule_classes(slanted_trace(trace_width, angle))
    assert not flags[3:, 16:-16, 16:-16].any()


def test_line_wider_than_the_saturated_width_has_no_junction():
    # widths across the middle read 28, 30, 30, 30, 28, with ridges at both 30s at the ends
    canvas = Canvas(40, 120)
    canvas.vertical(30, 31)
    assert not rule_classes(canvas.image)[4].any()


@pytest.mark.parametrize("line_width", [3, 6, 10, 12, 14, 20])
def test_bend_gives_one_end_point_and_no_junction(line_width):
    # a right-angle bend: the outer corner's tip is an end point
    canvas = Canvas(72, 72)
    canvas.rect(20, 0, line_width, 32 + line_width)
    canvas.rect(20, 32, 52, line_width)
    flags = rule_classes(canvas.image)
    assert flags[3, 4:-4, 4:-4].sum() == 1
    assert not flags[4, 4:-4, 4:-4].any()


# The case below fails, and is listed in the verification plan under known
# weaknesses. The tip of an acute corner is narrow across its row and column,
# so the across test keeps width calls there that the slope test would skip.

@pytest.mark.xfail(strict=True, reason="the tip of an acute corner is narrow across its row")
def test_acute_corner_has_no_width_calls():
    # a 45 degree line 12 pixels wide along the row, with square ends
    canvas = Canvas(40, 64)
    canvas.diagonal(20, 10, 20, 12)
    flags = rule_classes(canvas.image)
    assert not flags[0].any()


def test_wide_line_end_is_not_below_minimum_width(wide_end):
    _, _, _, flags = wide_end
    assert not flags[0, :-1].any()


@pytest.mark.xfail(strict=True, reason="the plateau edges inside a wide bend make three runs")
@pytest.mark.parametrize("line_width", [13, 16])
def test_wide_bend_has_no_junction(line_width):
    canvas = Canvas(72, 72)
    canvas.rect(20, 0, line_width, 32 + line_width)
    canvas.rect(20, 32, 52, line_width)
    assert not rule_classes(canvas.image)[4, 4:-4, 4:-4].any()


@pytest.mark.xfail(strict=True, reason="the plane's saturated rows reach the first row of the swath")
def test_slot_end_near_the_first_row_has_no_junction():
    # a slot 10 pixels wide ending 12 rows below the first row of a swath
    canvas = Canvas(64, 48)
    canvas.image[:] = True
    canvas.vertical(19, 10, y=12, value=False)
    assert not rule_classes(canvas.image)[4].any()


@pytest.mark.parametrize("row", [0, 1, 2])
def test_slot_end_in_the_first_rows_has_no_junction(row):
    canvas = Canvas(64, 48)
    canvas.image[:] = True
    canvas.vertical(19, 10, y=row, value=False)
    assert not rule_classes(canvas.image)[4].any()


@pytest.mark.xfail(strict=True, reason="the plane's saturated rows reach the last row of the swath")
def test_slot_end_near_the_last_row_has_no_junction():
    # a slot 10 pixels wide ending 12 rows above the last row of a swath
    canvas = Canvas(64, 48)
    canvas.image[:] = True
    canvas.vertical(19, 10, y=0, height=52, value=False)
    assert not rule_classes(canvas.image)[4].any()


# A stem that meets a bar along the first or last rows is a junction. Its ring
# bits there match those of the slot end above, so a rule that drops the slot
# end's junction pixels from those bits alone drops these too, and one that
# uses the width loses the tee of wide lines below (runs/r13_edge_junctions.rst).

@pytest.mark.parametrize("edge", ["first", "last"])
def test_stem_into_a_bar_in_the_edge_rows_is_a_junction(edge):
    # a bar 2 rows high and 32 long, and a stem 5 wide and 20 long at columns 22 to 26
    canvas = Canvas(30, 48)
    if edge == "first":
        canvas.rect(8, 0, 32, 2)
        canvas.vertical(22, 5, y=2, height=20)
        row = 0
    else:
        canvas.rect(8, 28, 32, 2)
        canvas.vertical(22, 5, y=8, height=20)
        row = 29
    flags = rule_classes(canvas.image)
    assert np.argwhere(flags[4]).tolist() == [[row, 23], [row, 25]]


@pytest.mark.parametrize("edge", ["first", "last"])
def test_tee_of_wide_lines_at_the_edge_is_a_junction(edge):
    # a trunk 16 wide through both edges and a branch 14 thick cut by the edge after 7 rows;
    # drawn whole, 100 rows high, the same tee has its junction pixels at columns 38 and 39
    canvas = Canvas(40, 128)
    canvas.vertical(30, 16)
    canvas.rect(46, 0 if edge == "first" else 33, 82, 7)
    row = 2 if edge == "first" else 37
    assert np.argwhere(rule_classes(canvas.image)[4]).tolist() == [[row, 38], [row, 39]]


@pytest.mark.parametrize("slope", [1, -1])
@pytest.mark.parametrize("line_width", range(10, 33))
def test_diagonal_line_through_both_edges_has_no_junction(line_width, slope):
    canvas = Canvas(40, 128)
    canvas.diagonal(20 if slope == 1 else 100, 0, 40, line_width, slope)
    assert not rule_classes(canvas.image)[4].any()


# The case below fails, and is listed in the verification plan under known
# weaknesses. It is the slot end of review R4-3 turned on its side, at the
# first or last column of the line.

@pytest.mark.xfail(strict=True, reason="the plane's saturated columns reach the edge column of the line")
@pytest.mark.parametrize("edge", ["first", "last"])
def test_slot_end_near_an_edge_column_has_no_junction(edge):
    # a slot 10 rows high ending 12 columns from the first or last column
    canvas = Canvas(64, 96)
    canvas.image[:] = True
    if edge == "first":
        canvas.rect(12, 27, 84, 10, False)
    else:
        canvas.rect(0, 27, 84, 10, False)
    assert not rule_classes(canvas.image)[4].any()


@pytest.mark.parametrize("edge", ["first", "last"])
def test_line_end_in_the_edge_rows_is_an_end_point(edge):
    # a line 2 rows high along the edge, ending at column 24
    canvas = Canvas(30, 48)
    canvas.rect(0, 0 if edge == "first" else 28, 25, 2)
    flags = rule_classes(canvas.image)
    assert np.argwhere(flags[3]).tolist() == [[1 if edge == "first" else 28, 24]]
    assert not flags[4].any()


@pytest.mark.xfail(strict=True, reason="the corners of a slanted square end are narrow across their rows")
def test_slanted_line_end_has_no_width_calls():
    # a trace 10 pixels wide at 30 degrees with a square end
    rows, columns = 96, 160
    row, column = np.mgrid[0:rows, 0:columns]
    turn = np.radians(30)
    across = -(column - columns / 2) * np.sin(turn) + (row - rows / 2) * np.cos(turn)
    along = (column - columns / 2) * np.cos(turn) + (row - rows / 2) * np.sin(turn)
    flags = rule_classes((np.abs(across) < 5) & (along > 0))
    assert not flags[0].any()
