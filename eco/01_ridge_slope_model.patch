Ridge slope test of release 2.1: reference model and its tests

diff --git a/model/engine.py b/model/engine.py
index 44e3bcc..cc8900f 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -7,7 +7,7 @@ import numpy as np
 
 from . import params
 from .distance import city_chess, vertical_distance
-from .ridge import beat_masks, class_flags, ridge_test
+from .ridge import beat_masks, class_flags, ridge_test, slope_test
 from .rules import RESET_FIELDS, RuleFields
 
 # Times are in tenths of a nanosecond. Core edge i is at 10i + 5 and ring edge j at
@@ -378,13 +378,14 @@ class Engine:
         city, chess = city_chess(image, vertical, self.depth)
         width = city + chess
         ridge, count, crossing = ridge_test(image, width)
-        return image, width, ridge, count, crossing
+        slope = slope_test(image, width)
+        return image, width, ridge, count, crossing, slope
 
     def row_records(self, planes, row, fields):
-        image, width, ridge, count, crossing = planes
+        image, width, ridge, count, crossing, slope = planes
         min_width, nominal, nick_tol, min_space, set_index = fields.column_limits()
         flags = class_flags(image[row], width[row], ridge[row], count[row], crossing[row],
-                            min_width, nominal, nick_tol, min_space)
+                            min_width, nominal, nick_tol, min_space, slope=slope[row])
         return beat_masks(flags), set_index[::params.PIXELS_PER_BEAT]
 
     def build_writes(self):
diff --git a/model/ridge.py b/model/ridge.py
index 3be58f4..c4a0950 100644
--- a/model/ridge.py
+++ b/model/ridge.py
@@ -30,6 +30,20 @@ def neighbor_planes(image, width):
     return present, neighbor_width
 
 
+def outside_planes(shape):
+    """Whether each of the eight neighbors lies in a row or a column outside the image, per pixel."""
+    rows, columns = shape
+    row = np.arange(rows)[:, None]
+    column = np.arange(columns)[None, :]
+    row_outside = np.empty((8, rows, columns), dtype=bool)
+    column_outside = np.empty((8, rows, columns), dtype=bool)
+    for index, (row_step, column_step) in enumerate(NEIGHBORS):
+        row_outside[index] = np.broadcast_to((row + row_step < 0) | (row + row_step >= rows), (rows, columns))
+        column_outside[index] = np.broadcast_to((column + column_step < 0) | (column + column_step >= columns),
+                                                (rows, columns))
+    return row_outside, column_outside
+
+
 def ridge_test(image, width):
     """Return the ridge flags, the continuation count k and the crossing count."""
     width = np.asarray(width, dtype=np.int16)
@@ -51,14 +65,37 @@ def ridge_test(image, width):
     return ridge, count, crossing
 
 
-def class_flags(image, width, ridge, count, crossing, min_width, nominal, nick_tol, min_space):
+def slope_test(image, width):
+    """Return the pixels whose ridge falls toward a corner or a line end.
+
+    Such a pixel has an inside neighbor of its polarity that is wider, and each
+    of the three neighbors opposite that one is narrower, of the other polarity,
+    or outside along the edge that the wider neighbor runs beside.
+    """
+    width = np.asarray(width, dtype=np.int16)
+    present, neighbor_width = neighbor_planes(image, width)
+    row_outside, column_outside = outside_planes(width.shape)
+    inside = ~row_outside & ~column_outside
+    wider = inside & present & (neighbor_width > width)
+    narrower = inside & (~present | (neighbor_width < width))
+    slope = np.zeros(width.shape, dtype=bool)
+    for index in range(8):
+        along_row = index in (EAST, WEST)
+        along_column = index in (NORTH, SOUTH)
+        falls = narrower | (row_outside & ~column_outside & along_row) | (column_outside & ~row_outside & along_column)
+        slope |= (wider[index] & falls[(index + 3) % 8] & falls[(index + 4) % 8] & falls[(index + 5) % 8])
+    return slope
+
+
+def class_flags(image, width, ridge, count, crossing, min_width, nominal, nick_tol, min_space, *, slope):
     """Flags of the five classes, with scalar or per-column limits."""
     copper = np.asarray(image, dtype=bool)
     width = np.asarray(width, dtype=np.int32)
+    level = ridge & ~np.asarray(slope, dtype=bool)
     flags = np.empty((5,) + width.shape, dtype=bool)
-    flags[0] = ridge & copper & (width < np.asarray(min_width))
-    flags[1] = ridge & copper & (width + np.asarray(nick_tol) < np.asarray(nominal))
-    flags[2] = ridge & ~copper & (width < np.asarray(min_space))
+    flags[0] = level & copper & (width < np.asarray(min_width))
+    flags[1] = level & copper & (width + np.asarray(nick_tol) < np.asarray(nominal))
+    flags[2] = level & ~copper & (width < np.asarray(min_space))
     flags[3] = ridge & copper & (count <= 3) & (crossing <= 1)
     flags[4] = ridge & copper & (crossing >= 3)
     return flags
diff --git a/tests/model/test_ridge.py b/tests/model/test_ridge.py
index 4352af8..c3f7e64 100644
--- a/tests/model/test_ridge.py
+++ b/tests/model/test_ridge.py
@@ -2,7 +2,7 @@
 
 import numpy as np
 
-from model.ridge import beat_masks, class_flags, ridge_test
+from model.ridge import beat_masks, class_flags, ridge_test, slope_test
 
 # 3x3 windows, center at (1, 1)
 COPPER = np.ones((3, 3), dtype=bool)
@@ -19,8 +19,12 @@ def center(image, width):
 
 def flags(image, width, min_width=0, nominal=0, nick_tol=0, min_space=0):
     ridge, count, crossing = ridge_test(image, width)
-    return class_flags(image, width, ridge, count, crossing,
-                       min_width, nominal, nick_tol, min_space)[:, 1, 1].tolist()
+    return class_flags(image, width, ridge, count, crossing, min_width, nominal, nick_tol, min_space,
+                       slope=slope_test(image, width))[:, 1, 1].tolist()
+
+
+def falls(image, width):
+    return bool(slope_test(image, width)[1, 1])
 
 
 def test_ridge_across_a_line():
@@ -59,7 +63,7 @@ def test_line_into_the_swath_edge_is_no_end_point():
     ridge, count, crossing = ridge_test(image, width)
     assert ridge[0, 1] and ridge[1, 1]
     assert (count[0, 1], crossing[0, 1]) == (4, 2)
-    flagged = class_flags(image, width, ridge, count, crossing, 0, 0, 0, 0)
+    flagged = class_flags(image, width, ridge, count, crossing, 0, 0, 0, 0, slope=slope_test(image, width))
     assert not flagged[3].any() and not flagged[4].any()
 
 
@@ -102,6 +106,95 @@ def test_nick_sum_does_not_wrap():
     assert flags(COPPER, width, nominal=31, nick_tol=31)[1] is False
 
 
+def test_ridge_falling_toward_a_corner_has_no_width_class():
+    # the bisector of a convex corner: wider to the south-east, narrower on
+    # the three neighbors opposite
+    width = window([[2, 2, 4], [2, 4, 4], [4, 4, 6]])
+    assert center(COPPER, width)[0] is True
+    assert falls(COPPER, width) is True
+    assert flags(COPPER, width, min_width=6, nominal=10) == [False] * 5
+
+
+def test_ridge_along_a_line_keeps_its_width_class():
+    width = window([[2, 4, 2], [2, 4, 2], [2, 4, 2]])
+    assert falls(COPPER, width) is False
+    assert flags(COPPER, width, min_width=6)[0] is True
+
+
+def test_neck_keeps_its_width_class():
+    # wider to the north and the south: no side falls away from a wider neighbor
+    width = window([[2, 6, 4], [2, 4, 2], [4, 6, 2]])
+    assert center(COPPER, width)[0] is True
+    assert falls(COPPER, width) is False
+    assert flags(COPPER, width, min_width=6)[0] is True
+
+
+def test_equal_neighbor_opposite_stops_the_fall():
+    width = window([[2, 4, 4], [2, 4, 4], [4, 4, 6]])
+    assert falls(COPPER, width) is False
+
+
+def test_other_polarity_opposite_counts_as_narrower():
+    image = COPPER.copy()
+    image[0, :] = False
+    image[1, 0] = False
+    width = window([[30, 30, 30], [30, 4, 4], [4, 4, 6]])
+    assert falls(image, width) is True
+    assert flags(image, width, min_width=6)[0] is False
+
+
+def test_wider_neighbor_of_the_other_polarity_is_no_fall():
+    image = COPPER.copy()
+    image[2, 2] = False
+    width = window([[2, 2, 4], [2, 4, 4], [4, 4, 30]])
+    assert falls(image, width) is False
+
+
+def test_outside_neighbor_opposite_counts_as_narrower():
+    # a line's corner pixel in the last row of a swath
+    image = np.array([[False, True, True], [False, True, True]])
+    width = window([[8, 2, 4], [8, 2, 4]])
+    ridge, _, _ = ridge_test(image, width)
+    assert ridge[1, 1]
+    assert slope_test(image, width)[1, 1]
+
+
+def test_outside_neighbor_across_the_edge_stops_the_fall():
+    # a neck pixel in the last row of a swath, wider to the north
+    image = np.ones((2, 3), dtype=bool)
+    width = window([[2, 8, 2], [2, 4, 2]])
+    assert not slope_test(image, width)[1, 1]
+
+
+def test_outside_corner_neighbor_stops_the_fall():
+    # the south-west neighbor is outside in both row and column
+    image = np.ones((2, 2), dtype=bool)
+    width = window([[2, 8], [4, 6]])
+    assert not slope_test(image, width)[1, 0]
+
+
+def test_outside_neighbor_is_never_wider():
+    # the middle of a line that crosses the swath edge keeps its width class
+    image = np.ones((2, 3), dtype=bool)
+    width = window([[2, 4, 2], [2, 4, 2]])
+    assert slope_test(image, width)[:, 1].tolist() == [False, False]
+
+
+def test_space_ridge_falling_toward_a_corner_has_no_width_class():
+    width = window([[2, 2, 4], [2, 4, 4], [4, 4, 6]])
+    assert flags(~COPPER, width, min_space=6) == [False] * 5
+
+
+def test_slope_leaves_end_points_and_junctions():
+    width = window([[1, 3, 1], [1, 3, 1], [1, 1, 1]])
+    assert falls(COPPER, width) is False
+    width = window([[2, 2, 4], [2, 4, 4], [4, 4, 6]])
+    ridge, count, crossing = ridge_test(COPPER, width)
+    end_point = class_flags(COPPER, width, ridge, count, crossing, 6, 0, 0, 0,
+                            slope=slope_test(COPPER, width))[3, 1, 1]
+    assert end_point == bool(ridge[1, 1] and count[1, 1] <= 3 and crossing[1, 1] <= 1)
+
+
 def test_beat_mask_bit_order():
     pixels = np.zeros((5, 48), dtype=bool)
     pixels[0, 16] = True
diff --git a/tests/model/test_shapes.py b/tests/model/test_shapes.py
index 8785c02..5951d40 100644
--- a/tests/model/test_shapes.py
+++ b/tests/model/test_shapes.py
@@ -6,7 +6,7 @@ import pytest
 from model.distance import width
 from model.images import (CROSS, EVEN_LINE, EVEN_TEE, LINE_END, LINE_END_ROW, ODD_TEE, PLANE,
                           PLANE_TOP, SHAPES_WIDTH, Canvas, shapes)
-from model.ridge import class_flags, ridge_test
+from model.ridge import class_flags, ridge_test, slope_test
 
 ROWS = 36
 MIN_WIDTH = 6
@@ -18,13 +18,19 @@ WIDE_LINE = 8
 WIDE_END_ROW = 10
 
 
-def classes(image):
+def classes(image, min_width=MIN_WIDTH, nominal=0, nick_tol=0, min_space=0):
     widths = width(image)
     ridge, count, crossing = ridge_test(image, widths)
-    flags = class_flags(image, widths, ridge, count, crossing, MIN_WIDTH, 0, 0, 0)
+    flags = class_flags(image, widths, ridge, count, crossing, min_width, nominal, nick_tol, min_space,
+                        slope=slope_test(image, widths))
     return image, widths, ridge, count, crossing, flags
 
 
+def rule_classes(image):
+    """Flags with min_width 6, nominal 10, nick tolerance 1 and min_space 6."""
+    return classes(image, 6, 10, 1, 6)[5]
+
+
 @pytest.fixture(scope="module")
 def drawn():
     canvas = Canvas(ROWS, SHAPES_WIDTH)
@@ -89,27 +95,146 @@ def test_tee_of_odd_lines_is_a_junction(drawn):
     assert np.argwhere(flags[4, :, ODD_TEE - 10:ODD_TEE + 16]).tolist() == [[19, 11]]
 
 
-def test_wide_line_end_corners_are_below_minimum_width(wide_end):
+def test_wide_line_end_corners_are_ridges_that_fall(wide_end):
     # the widths of the last rows are counted to the end edge, and the pixels
-    # at the corners are ridges of width 2 or 4; the last row of the canvas is
-    # the edge of the swath and is left out
-    _, widths, _, _, _, flags = wide_end
+    # at the corners are ridges of width 2 or 4 that fall toward the corner
+    _, widths, ridge, _, _, flags = wide_end
     columns = slice(WIDE_LINE, WIDE_LINE + 10)
     assert widths[WIDE_END_ROW, columns].tolist() == [2] * 10
     assert widths[BODY_ROW, columns].tolist() == [2, 4, 6, 8, 10, 10, 8, 6, 4, 2]
-    assert flags[0, WIDE_END_ROW:WIDE_END_ROW + 3, columns].astype(int).tolist() == [
+    assert ridge[WIDE_END_ROW:WIDE_END_ROW + 3, columns].astype(int).tolist() == [
         [1, 1, 0, 0, 0, 0, 0, 0, 1, 1],
         [1, 1, 1, 0, 0, 0, 0, 1, 1, 1],
-        [0, 1, 0, 0, 0, 0, 0, 0, 1, 0]]
-    assert flags[0, :-1].sum() == 12
-
-
-# The four cases below fail, and are listed in the verification plan under
+        [0, 1, 1, 1, 0, 0, 1, 1, 1, 0]]
+    assert not flags[0].any()
+
+
+@pytest.mark.parametrize("line_width", range(6, 21))
+def test_line_end_has_no_width_calls(line_width):
+    # a line from row 10 to the last row of a 40 x 48 image
+    canvas = Canvas(40, 48)
+    canvas.vertical(19, line_width, y=10)
+    flags = rule_classes(canvas.image)
+    assert not flags[0].any()
+    assert not flags[2].any()
+    if line_width >= 9:
+        assert not flags[1].any()
+
+
+def test_line_of_nominal_width_end_has_no_nick():
+    canvas = Canvas(40, 48)
+    canvas.vertical(19, 10, y=10)
+    flags = rule_classes(canvas.image)
+    assert flags[:3].sum() == 0
+    assert flags[3].sum() == 10
+
+
+def test_slot_end_has_no_space_calls():
+    canvas = Canvas(40, 48)
+    canvas.image[:] = True
+    canvas.vertical(19, 10, y=10, value=False)
+    flags = rule_classes(canvas.image)
+    assert not flags[:3].any()
+
+
+def test_plane_corner_has_no_width_calls(drawn):
+    _, _, ridge, _, _, flags = drawn
+    corner = (slice(PLANE_TOP, PLANE_TOP + 15), slice(PLANE, PLANE + 15))
+    assert ridge[corner].any()
+    assert not flags[0][corner].any()
+
+
+def test_narrow_line_is_flagged_along_its_length():
+    # the end row, of width 2, falls toward the row of width 4 behind it
+    canvas = Canvas(40, 48)
+    canvas.vertical(19, 4, y=10)
+    flags = rule_classes(canvas.image)
+    assert not flags[0, 10].any()
+    assert flags[0, 11:, 19:23].any(axis=1).all()
+
+
+def test_neck_below_minimum_width_is_flagged():
+    # a line 10 pixels wide cut to 4 over rows 18 to 21
+    canvas = Canvas(40, 48)
+    canvas.vertical(14, 10, y=5)
+    canvas.rect(14, 18, 3, 4, False)
+    canvas.rect(21, 18, 3, 4, False)
+    flags = rule_classes(canvas.image)
+    assert flags[0, 18:22, 17:21].any(axis=1).all()
+    assert not flags[0, :16].any() and not flags[0, 24:].any()
+
+
+@pytest.mark.parametrize("size, flagged", [(2, 4), (3, 1)])
+def test_isolated_speck_is_flagged(size, flagged):
+    # the 3 x 3 speck keeps its center, of width 4; its border falls toward it
+    canvas = Canvas(40, 48)
+    canvas.rect(10, 10, size, size)
+    flags = rule_classes(canvas.image)
+    assert flags[0].sum() == flagged
+
+
+def test_spur_off_a_wide_line_is_flagged():
+    # a spur 2 pixels wide and 10 long off the east edge of a line 10 pixels wide
+    canvas = Canvas(40, 48)
+    canvas.vertical(14, 10, y=5)
+    canvas.rect(24, 20, 10, 2)
+    flags = rule_classes(canvas.image)
+    assert flags[0, 20:22, 25:34].any(axis=0).all()
+
+
+def test_nick_at_minimum_width_flags_nothing():
+    # one pixel out of the edge of a line 10 pixels wide
+    canvas = Canvas(40, 48)
+    canvas.vertical(14, 10, y=5)
+    canvas.rect(23, 20, 1, 1, False)
+    flags = classes(canvas.image, 6, 0, 0, 0)[5]
+    assert not flags[0].any()
+
+
+@pytest.mark.parametrize("row", [0, 29])
+def test_neck_in_the_edge_row_is_flagged(row):
+    # a neck 4 pixels wide and one row long in the first or last row of a swath
+    canvas = Canvas(30, 48)
+    canvas.vertical(20, 10)
+    canvas.rect(20, row, 3, 1, False)
+    canvas.rect(27, row, 3, 1, False)
+    flags = rule_classes(canvas.image)
+    assert flags[0, row, 23:27].tolist() == [False, True, True, False]
+
+
+@pytest.mark.parametrize("column", [0, 47])
+def test_neck_in_the_edge_column_is_flagged(column):
+    canvas = Canvas(30, 48)
+    canvas.horizontal(10, 10, 0, 48)
+    canvas.rect(column, 10, 1, 3, False)
+    canvas.rect(column, 17, 1, 3, False)
+    flags = rule_classes(canvas.image)
+    assert flags[0, 13:17, column].tolist() == [False, True, True, False]
+
+
+# The cases below fail, and are listed in the verification plan under
 # known weaknesses. From the 3x3 window alone a neighbor cannot be told to be a
 # ridge pixel itself, so widths that rise toward a branch point or away from a
-# corner look like the end of a ridge. At the end of a wide line the pixels at
-# the corners are ridges, and their widths, counted to the end edge, fall below
-# the minimum width.
+# corner look like the end of a ridge.
+
+@pytest.mark.xfail(strict=True, reason="a spur 2 rows long falls from the line to its free end")
+def test_short_spur_is_flagged():
+    # a spur 3 pixels wide and 2 long off the east edge of a line 10 pixels wide
+    canvas = Canvas(40, 48)
+    canvas.vertical(14, 10, y=5)
+    canvas.rect(24, 20, 2, 3)
+    flags = rule_classes(canvas.image)
+    assert flags[0, 19:24, 24:27].any()
+
+
+@pytest.mark.xfail(strict=True, reason="the tip of an acute corner has no wider neighbor")
+def test_acute_corner_has_no_width_calls():
+    # a 45 degree line 12 pixels wide along the row, with square ends
+    canvas = Canvas(40, 64)
+    canvas.diagonal(20, 10, 20, 12)
+    flags = rule_classes(canvas.image)
+    assert not flags[0].any()
+
 
 @pytest.mark.xfail(strict=True, reason="a crossing of odd lines gives end points and no junction")
 def test_cross_of_odd_lines_is_a_junction(drawn):
@@ -131,7 +256,6 @@ def test_plane_corner_is_no_end_point(drawn):
     assert not flags[3, PLANE_TOP:PLANE_TOP + 15, PLANE:PLANE + 15].any()
 
 
-@pytest.mark.xfail(strict=True, reason="the corners at the end of a wide line are flagged in class 0")
 def test_wide_line_end_is_not_below_minimum_width(wide_end):
     _, _, _, _, _, flags = wide_end
     assert not flags[0, :-1].any()
