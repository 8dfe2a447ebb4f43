--- a/rtl/cdcs_ahb_regs.sv
+++ b/rtl/cdcs_ahb_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [2:0] INDEX_WIN_TAPER = 3'd5;
   localparam logic [2:0] INDEX_ID        = 3'd6;
 
-  localparam logic [31:0] ID_VALUE = {16'hCDC5, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hCDC5, 8'h02, 8'(LANES)};
 
   // --------------------------------------------------------------------------
   // Address phase
--- a/rtl/cdcs_butterfly.sv
+++ b/rtl/cdcs_butterfly.sv
@@ -32,12 +32,15 @@
     return $signed(value) >>> amount;
   endfunction
 
+  // Round half to even: the half bit, and either a dropped bit below it
+  // (sticky) or the kept least significant bit, so that an exact half goes
+  // to the even neighbour.
   function automatic logic round_bit(input logic [23:0] value, input logic [1:0] amount);
     case (amount)
       2'd0:    return 1'b0;
-      2'd1:    return value[0];
-      2'd2:    return value[1];
-      default: return value[2];
+      2'd1:    return value[0] & value[1];
+      2'd2:    return value[1] & (value[0] | value[2]);
+      default: return value[2] & (value[1] | value[0] | value[3]);
     endcase
   endfunction
 
@@ -75,7 +78,8 @@
   // Stage 1: pre-shift, window weights, recoded multiplicands
   // ----------------------------------------------------------------------------
 
-  // rshr(v, sh) is split into v >>> sh and the bit below. The multiplicands
+  // The pre-shift, rounded half to even, is split into v >>> sh and a round
+  // bit. The multiplicands
   // take that bit through their recoding, and the point a adds it at stage 2,
   // so no carry chain sits behind the input ports.
   logic               window_in;
