--- a/rtl/tsb_commit.sv
+++ b/rtl/tsb_commit.sv
@@ -59,15 +59,18 @@
   function automatic logic t_less(input logic [31:0] new_t, input logic [31:0] old_t);
     logic new_nan;
     logic old_nan;
+    logic new_negative;
     logic both_zero;
     logic magnitude_less;
     logic magnitude_equal;
     new_nan = new_t[30:23] == 8'hff && new_t[22:0] != 23'h0;
     old_nan = old_t[30:23] == 8'hff && old_t[22:0] != 23'h0;
     both_zero = new_t[30:0] == 31'h0 && old_t[30:0] == 31'h0;
+    new_negative = new_t[31] && new_t[30:0] != 31'h0;
     magnitude_less = new_t[30:0] < old_t[30:0];
     magnitude_equal = new_t[30:0] == old_t[30:0];
-    if (new_nan || old_nan || both_zero) begin
+    // a hit below zero lies behind the ray's origin, so it never wins, while -0 still equals +0
+    if (new_nan || old_nan || both_zero || new_negative) begin
       t_less = 1'b0;
     end else if (new_t[31] != old_t[31]) begin
       t_less = new_t[31];
