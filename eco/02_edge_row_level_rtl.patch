diff --git a/rtl/ridge.sv b/rtl/ridge.sv
index 7abb727..cc27296 100644
--- a/rtl/ridge.sv
+++ b/rtl/ridge.sv
@@ -286,8 +286,10 @@ module ridge
                | (above[SOUTH] & equal[NORTH] & stage8_north_narrow[i]);
       waits_south = above[NORTH] & equal[SOUTH];
 
+      // A ridge of the first or last row at least 16 wide is tied with the row outside, so it
+      // takes no part in junctions.
       stage8_new_copper_ridge[i] = ridge & polarity;
-      stage8_new_level[i] = ridge & polarity & !slope;
+      stage8_new_level[i] = ridge & polarity & !slope & (both_inside | !width[W-1]);
       stage8_new_sized[i] = ridge & (!slope | across);
       stage8_new_pending[i] = ridge & slope & !across & waits_south;
 
