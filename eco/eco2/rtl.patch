--- a/rtl/vsf_apb_regs.sv
+++ b/rtl/vsf_apb_regs.sv
@@ -51,6 +51,10 @@
     emit_level: 6'(WINDOW_DEPTH / 2)
   };
 
+  // the metal revision of the base, ID[15:8]: 0 up to release 1.3, 1 from
+  // release 1.4 (ECO 2)
+  localparam logic [7:0] REVISION = 8'h01;
+
   // word addresses
   localparam logic [9:0] ADDR_ID            = 10'h000;
   localparam logic [9:0] ADDR_CONTROL       = 10'h001;
@@ -106,7 +110,7 @@
     case (word)
       ADDR_ID: begin
         writable = 1'b0;
-        read_data = {16'h5646, 8'h00, 8'(WINDOW_DEPTH)};
+        read_data = {16'h5646, REVISION, 8'(WINDOW_DEPTH)};
       end
       ADDR_CONTROL: begin
         readable = 1'b0;
--- a/rtl/vsf_lane.sv
+++ b/rtl/vsf_lane.sv
@@ -133,9 +133,11 @@
   logic [CODE_W-1:0] code;
 
   // a point whose return flags are all zero found no return, so it is
-  // clipped like a point outside the box (ECO 1)
+  // clipped like a point outside the box (ECO 1); so is a point whose flags
+  // have bits 7 and 6 both set, which the sensor's own filter classed as
+  // noise (ECO 2)
   always_comb begin
-    kept = flags[2] != '0;
+    kept = flags[2] != '0 && flags[2][7:6] != 2'b11;
     for (int a = 0; a < 3; a++) begin
       if (!in_range[a] || index[a] < box_min[a] || index[a] > box_max[a]) begin
         kept = 1'b0;
