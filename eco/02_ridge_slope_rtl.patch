Ridge slope test of release 2.1: ridge unit RTL

diff --git a/rtl/ridge.sv b/rtl/ridge.sv
index eac8fd7..08e78f0 100644
--- a/rtl/ridge.sv
+++ b/rtl/ridge.sv
@@ -99,6 +99,7 @@ module ridge
 
   // Test each pixel against its 3x3 window
   logic [P-1:0]   ridge;
+  logic [P-1:0]   slope;
   logic [P-1:0]   end_point;
   logic [P-1:0]   junction;
   logic           row_inside [ROWS];
@@ -117,6 +118,8 @@ module ridge
       logic [NEIGHBORS-1:0] not_below;
       logic [NEIGHBORS-1:0] above;
       logic [NEIGHBORS-1:0] continues;
+      logic [NEIGHBORS-1:0] wider;
+      logic [NEIGHBORS-1:0] falls;
       logic [3:0]           count;
       logic [3:0]           crossings;
 
@@ -169,6 +172,19 @@ module ridge
                  | (not_below[7] & not_below[3] & (above[7] | above[3]))
                  | (not_below[1] & not_below[5] & (above[1] | above[5]));
 
+      // Find a ridge that falls toward a corner or a line end
+      // The width classes skip it, because its width is counted to the nearby end edge and not
+      // across the line.
+      for (int n = 0; n < NEIGHBORS; n++) begin
+        wider[n] = !not_below[n];
+        falls[n] = above[n] | !neighbor_inside[n];
+      end
+      slope[i] = 1'b0;
+      for (int n = 0; n < NEIGHBORS; n++) begin
+        slope[i] = slope[i] | (wider[n] & falls[(n + 3) % NEIGHBORS] & falls[(n + 4) % NEIGHBORS]
+                               & falls[(n + 5) % NEIGHBORS]);
+      end
+
       // Count continuations and crossings round the ring
       count = '0;
       crossings = '0;
@@ -199,8 +215,8 @@ module ridge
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
