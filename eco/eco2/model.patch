diff -ruN a/model/vsf_model_pkg.sv b/model/vsf_model_pkg.sv
--- a/model/vsf_model_pkg.sv
+++ b/model/vsf_model_pkg.sv
@@ -210,8 +210,8 @@
         if (keep[8*i +: 8] != 8'hff) continue;
         point = data[64*i +: 64];
         result.points++;
-        // no return: all eight flags zero (ECO 1)
-        if (point[63:56] == 8'h00 || !voxelize(cfg, point, lane_code[i])) begin
+        // no return: all eight flags zero (ECO 1); noise: bits 7 and 6 both set (ECO 2)
+        if (point[63:56] == 8'h00 || point[63:62] == 2'b11 || !voxelize(cfg, point, lane_code[i])) begin
           result.clipped++;
           continue;
         end
