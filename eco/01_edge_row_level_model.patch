diff --git a/doc/specification.rst b/doc/specification.rst
index 25f4969..5b02eff 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -156,7 +156,13 @@ classes 0, 1 and 2 apply to sized pixels only.
 
 End points and junctions are decided on the copper ridge pixels of rows
 D - 2 to D + 2. A pixel is level when it is a copper ridge pixel that does not
-fall toward an end.
+fall toward an end and, in the first or last row of a swath, is less than 16
+pixels wide (w < 16). The ridge test ties an edge-row pixel with the row
+outside, so where a plane's width still rises beyond the edge, as beside a
+slot that ends 12 rows inside the swath, the whole edge row is a ridge. Such a
+ridge is 16 or more wide, and without the width bound it would meet the
+plateau edges and bisectors that cross the edge as a junction. A narrower
+ridge along the edge, such as that of a bar that a stem meets, stays level.
 
 A copper ridge pixel passes the tip test when its continuation neighbors, the
 present neighbors with nw(n) >= w(c), outside ones included, are at most three
@@ -254,6 +260,13 @@ and the line unless the shape says otherwise.
    * - line that crosses the first or last row of a swath
      -
      - no end point or junction at the edge
+   * - end of a slot 10 pixels wide in a plane, 12 rows from the first or
+       last row of a swath
+     - 24 to 30 along the edge row
+     - no junction, since the edge row's ridge is 16 or more wide
+   * - stem 5 pixels wide into a bar 2 rows high along the first or last row
+     - 2 to 8 along the edge row
+     - two junction pixels in the edge row, where the stem meets the bar
    * - plane
      - rising by 2 a row to 30, 15 pixels inside its edge
      - no ridge where the width is 30, except in the first row that reaches
diff --git a/model/cases.py b/model/cases.py
index bb60a83..df66f21 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -46,6 +46,8 @@ DRAIN_TAIL = 9
 BANDS_ROWS = 18
 TIP_COLUMN = 12 * params.BEATS_PER_BAND * params.PIXELS_PER_BEAT - 24
 SLOT_COLUMN = 13 * params.BEATS_PER_BAND * params.PIXELS_PER_BEAT
+SLOT_PLANE_WIDTH = 96
+SLOT_END_ROW = 12
 
 # The checked shapes lie in band 9, which takes rule set 1 in the workload and the first bands set.
 CHECKED_COLUMN = 9 * params.BEATS_PER_BAND * params.PIXELS_PER_BEAT + 100
@@ -692,6 +694,13 @@ def case_bands():
     first_swath.rect(TIP_COLUMN - 40, 0, params.LINE_PIXELS, BANDS_ROWS, False)
     images.tip_shapes(first_swath, TIP_COLUMN)
     images.slot_sweep(first_swath, SLOT_COLUMN, params.LINE_PIXELS)
+    # Clear the same bands of the second swath for a plane with a slot 10 wide that ends 12 rows
+    # below the swath's first row, whose first row is a ridge 16 or more wide.
+    second_swath = Canvas(WORKLOAD_ROWS)
+    second_swath.image = canvas.image[BANDS_ROWS:]
+    second_swath.rect(TIP_COLUMN - 40, 0, params.LINE_PIXELS, WORKLOAD_ROWS, False)
+    second_swath.rect(SLOT_COLUMN, 0, SLOT_PLANE_WIDTH, WORKLOAD_ROWS)
+    second_swath.vertical(SLOT_COLUMN + (SLOT_PLANE_WIDTH - 10) // 2, 10, y=SLOT_END_ROW, value=False)
     words = pack(canvas.image)
     s.clear_fetch()
     first = s.core.now
diff --git a/model/ridge.py b/model/ridge.py
index d9ebbab..3c99cf6 100644
--- a/model/ridge.py
+++ b/model/ridge.py
@@ -180,7 +180,11 @@ def close_gaps(bits):
     return closed
 
 
-def skeleton_test(image, ridge, slope, tip):
+# narrowest ridge of a swath's first or last row that takes no part in junctions
+EDGE_WIDE = 16
+
+
+def skeleton_test(image, ridge, slope, tip, width=None):
     """Return the end points and junctions of the copper ridges.
 
     An end point is a copper ridge pixel that passes the tip test and has at
@@ -190,10 +194,15 @@ def skeleton_test(image, ridge, slope, tip):
     not fall toward an end, once each gap of one pixel between two of them is
     closed. A branch two pixels wide and two parallel ridges two pixels apart
     then count once, and the bisectors of a line end count as no branch.
-    Outside, that ring repeats the nearest inside pixel.
+    Outside, that ring repeats the nearest inside pixel. Given the widths, a
+    ridge pixel of the first or last row at least EDGE_WIDE wide is not level,
+    since the ridge test ties it with the row outside.
     """
     copper_ridge = np.asarray(ridge, dtype=bool) & np.asarray(image, dtype=bool)
     level = copper_ridge & ~np.asarray(slope, dtype=bool)
+    if width is not None:
+        wide = np.asarray(width) >= EDGE_WIDE
+        level[[0, -1]] &= ~wide[[0, -1]]
     inner = ring_bits(copper_ridge, NEIGHBORS, outside=True)
     end_point = copper_ridge & np.asarray(tip, dtype=bool) & (runs(inner) <= 1) & (inner.sum(axis=0) <= 3)
     junction = copper_ridge & (runs(close_gaps(ring_bits(level, OUTER_RING))) >= 3)
@@ -208,7 +217,7 @@ def ridge_planes(image, width):
     ridge = ridge_test(image, width)
     slope = slope_test(image, width)
     across = across_test(image, width)
-    end_point, junction = skeleton_test(image, ridge, slope, tip_test(image, width))
+    end_point, junction = skeleton_test(image, ridge, slope, tip_test(image, width), width)
     return Planes(ridge, slope, across, end_point, junction)
 
 
diff --git a/tests/model/test_shapes.py b/tests/model/test_shapes.py
index 582da5e..92a94a9 100644
--- a/tests/model/test_shapes.py
+++ b/tests/model/test_shapes.py
@@ -336,7 +336,6 @@ def test_wide_bend_has_no_junction(line_width):
     assert not rule_classes(canvas.image)[4, 4:-4, 4:-4].any()
 
 
-@pytest.mark.xfail(strict=True, reason="the plane's saturated rows reach the first row of the swath")
 def test_slot_end_near_the_first_row_has_no_junction():
     # a slot 10 pixels wide ending 12 rows below the first row of a swath
     canvas = Canvas(64, 48)
@@ -353,7 +352,6 @@ def test_slot_end_in_the_first_rows_has_no_junction(row):
     assert not rule_classes(canvas.image)[4].any()
 
 
-@pytest.mark.xfail(strict=True, reason="the plane's saturated rows reach the last row of the swath")
 def test_slot_end_near_the_last_row_has_no_junction():
     # a slot 10 pixels wide ending 12 rows above the last row of a swath
     canvas = Canvas(64, 48)
@@ -363,8 +361,8 @@ def test_slot_end_near_the_last_row_has_no_junction():
 
 
 # A stem that meets a bar along the first or last rows is a junction. Its ring
-# bits there match those of the slot end above, so a rule that drops the slot
-# end's junction pixels drops these too (runs/r13_edge_junctions.rst).
+# bits there match those of the slot end above, and only the bar's width,
+# under 16, keeps its edge-row ridge level.
 
 @pytest.mark.parametrize("edge", ["first", "last"])
 def test_stem_into_a_bar_in_the_edge_rows_is_a_junction(edge):
@@ -382,6 +380,30 @@ def test_stem_into_a_bar_in_the_edge_rows_is_a_junction(edge):
     assert np.argwhere(flags[4]).tolist() == [[row, 23], [row, 25]]
 
 
+@pytest.mark.parametrize("edge", ["first", "last"])
+def test_tee_beside_the_edge_rows_is_a_junction(edge):
+    # a line 3 wide through the edge and a bar 3 wide across it in rows 1 to 3 or 26 to 28
+    canvas = Canvas(30, 48)
+    if edge == "first":
+        canvas.vertical(20, 3, y=0, height=20)
+        canvas.rect(5, 1, 36, 3)
+        rows = [1, 2, 2, 2, 3]
+    else:
+        canvas.vertical(20, 3, y=10, height=20)
+        canvas.rect(5, 26, 36, 3)
+        rows = [26, 27, 27, 27, 28]
+    flags = rule_classes(canvas.image)
+    assert np.argwhere(flags[4]).tolist() == [[row, column] for row, column in zip(rows, [21, 20, 21, 22, 21])]
+
+
+def test_plane_notch_near_the_last_row_has_no_junction():
+    # a plane 60 wide from row 4 with a notch 4 wide and 2 deep, whose widths reach 30 in row 20
+    canvas = Canvas(22, 96)
+    canvas.rect(18, 4, 60, 18)
+    canvas.rect(46, 4, 4, 2, False)
+    assert not rule_classes(canvas.image)[4].any()
+
+
 @pytest.mark.parametrize("edge", ["first", "last"])
 def test_line_end_in_the_edge_rows_is_an_end_point(edge):
     # a line 2 rows high along the edge, ending at column 24
