--- a/rtl/cdcs_ahb_regs.sv
+++ b/rtl/cdcs_ahb_regs.sv
@@ -46,8 +46,9 @@
 
   // The version field comes from one tie cell a bit, kept through synthesis,
   // so that a change in the metal layers alone can set a new version
-  // (specification, section 13). Its value is 0x02.
-  localparam logic [7:0] VERSION = 8'h02;
+  // (specification, section 13). Its value is 0x03, which differs from the
+  // base's 0x02 in bit 0 alone.
+  localparam logic [7:0] VERSION = 8'h03;
 
   logic [7:0] version;
 
@@ -175,10 +176,21 @@
   // --------------------------------------------------------------------------
 
   logic done;
+  logic finish_pending;
   logic refused_busy;
   logic refused_reset;
   logic aborted;
 
+  // DONE waits for BUSY to fall after a finished handshake, so that a START
+  // written in answer to DONE is accepted at once.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      finish_pending <= 1'b0;
+    end else begin
+      finish_pending <= finish | (finish_pending & busy);
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       done          <= 1'b0;
@@ -187,7 +199,7 @@
       aborted       <= 1'b0;
       irq           <= 1'b0;
     end else begin
-      done          <= finish       | (done          & ~(write_status & hwdata[8]));
+      done          <= (finish_pending & ~busy) | (done & ~(write_status & hwdata[8]));
       refused_busy  <= refuse_busy  | (refused_busy  & ~(write_status & hwdata[9]));
       refused_reset <= refuse_reset | (refused_reset & ~(write_status & hwdata[10]));
       aborted       <= abort        | (aborted       & ~(write_status & hwdata[11]));
--- a/rtl/cdcs_work_memory.sv
+++ b/rtl/cdcs_work_memory.sv
@@ -191,6 +191,22 @@
   logic [127:0]         macro_data  [2][4];
   logic [WORD_DATA-1:0] captured    [2][4];
 
+  // write_ready holds back the writes of three macros (A3, B1 and B3, whose
+  // pin registers stand at the corners of the work-buffer channels) in the
+  // first clk_dsp cycle after reset release. write_hit is low in that cycle,
+  // so no port shows it. It is there to take a metal-only change into the
+  // most crowded part of the layout.
+  localparam logic [7:0] WRITE_GUARDED = 8'b1010_1000;  // bit 4 * buffer + m
+
+  logic write_ready;
+
+  always_ff @(posedge clk_macro) begin
+    if (rst)
+      write_ready <= 1'b0;
+    else
+      write_ready <= 1'b1;
+  end
+
   always_ff @(posedge clk) begin
     for (int buffer = 0; buffer < 2; buffer++) begin
       for (int m = 0; m < 4; m++) begin
@@ -200,7 +216,10 @@
         end
         else begin
           pin_ce[buffer][m] <= |read_hit[buffer][m] || |write_hit[buffer][m];
-          pin_we[buffer][m] <= |write_hit[buffer][m];
+          if (WRITE_GUARDED[4*buffer+m])
+            pin_we[buffer][m] <= write_ready & |write_hit[buffer][m];
+          else
+            pin_we[buffer][m] <= |write_hit[buffer][m];
         end
       end
     end
