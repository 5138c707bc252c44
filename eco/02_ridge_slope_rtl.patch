Ridge slope test of release 2.1: ridge unit RTL

diff --git a/rtl/ridge.sv b/rtl/ridge.sv
index eac8fd7..4f6d340 100644
--- a/rtl/ridge.sv
+++ b/rtl/ridge.sv
@@ -99,6 +99,7 @@ module ridge
 
   // Test each pixel against its 3x3 window
   logic [P-1:0]   ridge;
+  logic [P-1:0]   slope;
   logic [P-1:0]   end_point;
   logic [P-1:0]   junction;
   logic           row_inside [ROWS];
@@ -114,9 +115,15 @@ module ridge
       logic [W-1:0]         neighbor_width [NEIGHBORS];
       logic                 neighbor_polarity [NEIGHBORS];
       logic                 neighbor_inside [NEIGHBORS];
+      logic                 row_edge [NEIGHBORS];
+      logic                 column_edge [NEIGHBORS];
       logic [NEIGHBORS-1:0] not_below;
       logic [NEIGHBORS-1:0] above;
       logic [NEIGHBORS-1:0] continues;
+      logic [NEIGHBORS-1:0] wider;
+      logic [NEIGHBORS-1:0] falls_across;
+      logic [NEIGHBORS-1:0] falls_along_row;
+      logic [NEIGHBORS-1:0] falls_along_column;
       logic [3:0]           count;
       logic [3:0]           crossings;
 
@@ -133,14 +140,20 @@ module ridge
           neighbor_width[n] = west_width[row];
           neighbor_polarity[n] = west_polarity[row];
           neighbor_inside[n] = row_inside[row] & west_inside;
+          row_edge[n] = !row_inside[row] & west_inside;
+          column_edge[n] = row_inside[row] & !west_inside;
         end else if (i + column >= P) begin
           neighbor_width[n] = east_width[row];
           neighbor_polarity[n] = east_polarity[row];
           neighbor_inside[n] = row_inside[row] & east_inside;
+          row_edge[n] = !row_inside[row] & east_inside;
+          column_edge[n] = row_inside[row] & !east_inside;
         end else begin
           neighbor_width[n] = window_width[row][i + column];
           neighbor_polarity[n] = window_polarity[row][i + column];
           neighbor_inside[n] = row_inside[row];
+          row_edge[n] = !row_inside[row];
+          column_edge[n] = 1'b0;
         end
       end
 
@@ -169,6 +182,30 @@ module ridge
                  | (not_below[7] & not_below[3] & (above[7] | above[3]))
                  | (not_below[1] & not_below[5] & (above[1] | above[5]));
 
+      // Find a ridge that falls toward a corner or a line end
+      // The width classes skip it, because its width is counted to the nearby end edge and not
+      // across the line. An outside neighbor falls only for a wider neighbor that runs along its
+      // edge, east or west of a row outside the swath, north or south of a column outside the line.
+      for (int n = 0; n < NEIGHBORS; n++) begin
+        wider[n] = !not_below[n];
+        falls_across[n] = above[n];
+        falls_along_row[n] = above[n] | row_edge[n];
+        falls_along_column[n] = above[n] | column_edge[n];
+      end
+      slope[i] = 1'b0;
+      for (int n = 0; n < NEIGHBORS; n++) begin
+        logic [NEIGHBORS-1:0] falls;
+        if (n == 2 || n == 6) begin
+          falls = falls_along_row;
+        end else if (n == 0 || n == 4) begin
+          falls = falls_along_column;
+        end else begin
+          falls = falls_across;
+        end
+        slope[i] = slope[i] | (wider[n] & falls[(n + 3) % NEIGHBORS] & falls[(n + 4) % NEIGHBORS]
+                               & falls[(n + 5) % NEIGHBORS]);
+      end
+
       // Count continuations and crossings round the ring
       count = '0;
       crossings = '0;
@@ -199,8 +236,8 @@ module ridge
   always_ff @(posedge flag_clk) begin
     for (int i = 0; i < P; i++) begin
       flag_width[i*W +: W] <= window_width[1][i];
-      flag_copper[i] <= ridge[i] & window_polarity[1][i];
-      flag_space[i] <= ridge[i] & !window_polarity[1][i];
+      flag_copper[i] <= ridge[i] & !slope[i] & window_polarity[1][i];
+      flag_space[i] <= ridge[i] & !slope[i] & !window_polarity[1][i];
       flag_end_point[i] <= ridge[i] & window_polarity[1][i] & end_point[i];
       flag_junction[i] <= ridge[i] & window_polarity[1][i] & junction[i];
     end
