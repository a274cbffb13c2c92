Release 1.1: each right turn reads the next plane of its group of ends

--- a/rtl/switch_box.sv
+++ b/rtl/switch_box.sv
@@ -40,7 +40,9 @@
 
     assign sources[0] = ends[D][K];
     assign sources[1] = ends[R][(K + 8) % TRACKS];
-    assign sources[2] = ends[L][(K + 4) % TRACKS];
+    // Release 1.1: the right turn reads the next plane of the same group of
+    // four ends, so turns alone join the four planes.
+    assign sources[2] = ends[L][4 * ((K / 4 + 1) % 4) + (K + 1) % 4];
     assign sources[3] = passes[R][K];
 
     if (K < 8) begin : gen_pass_left
