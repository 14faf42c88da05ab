--- a/rtl/vsf_lane.sv
+++ b/rtl/vsf_lane.sv
@@ -132,8 +132,10 @@
   logic              kept;
   logic [CODE_W-1:0] code;
 
+  // a point whose return flags are all zero found no return, so it is
+  // clipped like a point outside the box (ECO 1)
   always_comb begin
-    kept = 1'b1;
+    kept = flags[2] != '0;
     for (int a = 0; a < 3; a++) begin
       if (!in_range[a] || index[a] < box_min[a] || index[a] > box_max[a]) begin
         kept = 1'b0;
