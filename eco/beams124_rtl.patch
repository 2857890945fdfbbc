--- a/rtl/baghlan_bf.sv
+++ b/rtl/baghlan_bf.sv
@@ -2,7 +2,7 @@
 // interpolator.
 // verilator lint_off PINCONNECTEMPTY
 module baghlan_bf #(
-    parameter int BEAMS = 96
+    parameter int BEAMS = 124
 ) (
     input  logic        clk_core,
     input  logic        test_clk,
