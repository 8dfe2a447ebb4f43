Deliberate test bug: the pre-shift rounds half up as in release 1.0, which the revision's bench must reject.

--- a/rtl/cdcs_butterfly.sv
+++ b/rtl/cdcs_butterfly.sv
@@ -38,9 +38,9 @@
   function automatic logic round_bit(input logic [23:0] value, input logic [1:0] amount);
     case (amount)
       2'd0:    return 1'b0;
-      2'd1:    return value[0] & value[1];
-      2'd2:    return value[1] & (value[0] | value[2]);
-      default: return value[2] & (value[1] | value[0] | value[3]);
+      2'd1:    return value[0];
+      2'd2:    return value[1];
+      default: return value[2];
     endcase
   endfunction
 
