--- a/tb/cdcs_tb.sv
+++ b/tb/cdcs_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] WIN_TAPER = 12'h014;
   localparam logic [11:0] ID        = 12'h018;
 
-  localparam logic [31:0] ID_VALUE  = 32'hCDC5_0204;
+  localparam logic [31:0] ID_VALUE  = 32'hCDC5_0304;
 
   // CTRL bits
   localparam logic [31:0] START      = 32'h0000_0001;
@@ -880,6 +880,7 @@
   } transfer_t;
 
   transfer_t   bus [$];
+  logic [31:0] bus_stop;
   logic [31:0] shadow [8];
   bit          irq_enable_model;
   bit          release_with_bus;
@@ -970,6 +971,17 @@
     end
   endfunction
 
+  // A read of STATUS that shows one of the bits in bus_stop drops the reads
+  // of STATUS queued right behind the one in its address phase, so that the
+  // next other transfer follows at once.
+  function automatic bit reads_status(transfer_t t);
+    return t.select && t.trans[1] && !t.write && t.address == STATUS;
+  endfunction
+
+  function automatic bit stops_bus(transfer_t t);
+    return bus_stop != 32'h0 && reads_status(t) && (t.rdata & bus_stop) != 32'h0;
+  endfunction
+
   // The sequences queue transfers in bus and call run_bus, which hands them
   // to bus_engine and waits. Keeping the engine in a process of its own
   // keeps Verilator from copying it into every caller.
@@ -995,6 +1007,7 @@
 
     bus_go       = 0;
     bus_finished = 0;
+    bus_stop     = 32'h0;
     forever begin
       wait (bus_go != bus_finished);
       address_index = 0;
@@ -1057,6 +1070,9 @@
           data_cycle++;
           if (ready === 1'b1) begin
             complete(data_index, response_ready, response, hrdata);
+            if (stops_bus(bus[data_index]))
+              while (address_index + 1 < bus.size() && reads_status(bus[address_index + 1]))
+                bus.delete(address_index + 1);
             data_index = -1;
           end else if (response === 1'b1 && address_index < bus.size() && bus[address_index].cancel) begin
             bus[address_index].trans = HTRANS_IDLE;
@@ -1335,19 +1351,81 @@
     expect_status(flag, flag, {"refused START of ", case_name[index]});
   endtask
 
-  // The rest of an update whose START was accepted with no fade in progress
-  task automatic finish_update(int index, int started, int finished);
-    wait_fades_started(started + 1, UPDATE_LIMIT, {"update to ", case_name[index]});
-    wait_status(DONE, DONE, 20, 0, {"DONE after the update to ", case_name[index]});
+  // DONE of an update, timed by reads of STATUS in consecutive bus cycles from
+  // its START to the first read that shows DONE. DONE must come with BUSY
+  // already low, at most DONE_AFTER_BUSY reads after the last one that saw
+  // BUSY set, that is, one cycle after the handshake is idle again. With
+  // answer set, a START of the case in the registers follows the DONE read
+  // at once, and must be accepted.
+  localparam int DONE_AFTER_BUSY = 2;
+
+  task automatic timed_done(string what, bit answer = 1'b0);
+    real bus_period;
+    int  reads;
+    int  written;
+    int  busy_last;
+    int  done_first;
+
+    bus_period = test == "scan_clock" ? dsp_period : HCLK_PERIOD;
+    reads      = int'(UPDATE_LIMIT * dsp_period / bus_period) + 1;
+    written    = starts_written;
+    bus.delete();
+    for (int n = 0; n < reads; n++)
+      push_read(STATUS);
+    if (answer) begin
+      push_write(CTRL, START | (irq_enable_model ? IRQ_ENABLE : 32'h0));
+      push_write(STATUS, DONE);
+      push_read(STATUS);
+    end
+    bus_stop = DONE;
+    run_bus();
+    bus_stop = 32'h0;
 
-    // BUSY falls within four hclk cycles of DONE
-    hclk_cycles(2);
-    expect_status(BUSY | SYNTH | COMMIT_WAIT, 32'h0, {"four cycles after DONE of ", case_name[index]});
+    busy_last  = -1;
+    done_first = -1;
+    for (int i = 0; i < bus.size() && done_first < 0; i++) begin
+      if (!reads_status(bus[i]))
+        continue;
+      if ((bus[i].rdata & DONE) != 32'h0)
+        done_first = i;
+      else if ((bus[i].rdata & BUSY) != 32'h0)
+        busy_last = i;
+    end
+    if (done_first < 0)
+      fail($sformatf("%s: no DONE within %0d clk_dsp cycles", what, UPDATE_LIMIT));
+    else if ((bus[done_first].rdata & BUSY) != 32'h0)
+      fail($sformatf("%s: DONE came with BUSY still set (STATUS %s)", what, hex(bus[done_first].rdata)));
+    else if (busy_last < 0)
+      fail($sformatf("%s: BUSY was low from the first read on", what));
+    else if (done_first - busy_last > DONE_AFTER_BUSY)
+      fail($sformatf("%s: DONE came %0d bus cycles after the last read with BUSY set, expected at most %0d",
+                     what, done_first - busy_last, DONE_AFTER_BUSY));
+
+    if (answer) begin
+      if (starts_written != written + 1)
+        fail($sformatf("%s: the START in answer to DONE did not complete", what));
+      else if ((bus[bus.size() - 1].rdata & (BUSY | FLAGS)) !== BUSY)
+        fail($sformatf("%s: STATUS is %s after a START in answer to DONE, expected BUSY without flags",
+                       what, hex(bus[bus.size() - 1].rdata)));
+    end
+  endtask
+
+  // After DONE, the fade of an update whose START was accepted with no fade
+  // in progress
+  task automatic finish_fade(int index, int started, int finished);
+    wait_fades_started(started + 1, UPDATE_LIMIT, {"update to ", case_name[index]});
+    expect_status(BUSY | SYNTH | COMMIT_WAIT, 32'h0, {"after DONE of ", case_name[index]});
     clear_flags(DONE);
     wait_fades_done(finished + 1, FADE_LIMIT, {"fade to ", case_name[index]});
     wait_status(BUSY | FADING | SET_VALID, SET_VALID, 10, 0, {"after the fade to ", case_name[index]});
   endtask
 
+  // The rest of an update whose START was accepted with no fade in progress
+  task automatic finish_update(int index, int started, int finished);
+    timed_done({"DONE after the update to ", case_name[index]});
+    finish_fade(index, started, finished);
+  endtask
+
   // A whole update with its fade, from a START with no fade in progress
   task automatic full_update(int index, bit measure = 0);
     int started;
@@ -2200,6 +2278,28 @@
     wait_status(DONE, DONE, 20, 0, "DONE of the update to small_negative");
     clear_flags(DONE);
     wait_fades_done(finished + 2, FADE_LIMIT, "fade to small_negative");
+
+    // A START in answer to DONE is accepted at once, during the fade
+    started  = fades_started;
+    finished = fades_done;
+    request_update(TYPICAL);
+    bus.delete();
+    push_case(ZERO);
+    run_bus();
+    timed_done("DONE of the update to typical", 1'b1);
+    expect_status(BUSY | FADING, BUSY | FADING, "START in answer to DONE");
+    begin
+      request_t request;
+      request.index       = ZERO;
+      request.start_cycle = int'(start_cycle);
+      request.measure     = 1'b0;
+      pending.push_back(request);
+    end
+    wait_fades_done(finished + 1, FADE_LIMIT, "fade to typical");
+    wait_fades_started(started + 2, UPDATE_LIMIT, "update to zero");
+    wait_status(DONE, DONE, 20, 0, "DONE of the update to zero");
+    clear_flags(DONE);
+    wait_fades_done(finished + 2, FADE_LIMIT, "fade to zero");
     expect_quiet(3, "at the end");
   endtask
 
@@ -2335,7 +2435,8 @@
     if (coef_ready !== 1'b0 || link_state != LINK_IDLE)
       fail($sformatf("the update to %s did not begin with coef_ready low and the link idle", case_name[index]));
     request_update(index);
-    for (int n = 0; fades_started == started && n < UPDATE_LIMIT; n++)
+    timed_done({"DONE after the update to ", case_name[index]});
+    while (fades_started == started && dsp_cycle < start_cycle + UPDATE_LIMIT)
       @(posedge dsp_clock);
     if (fades_started == started) begin
       read_status(status);
@@ -2344,7 +2445,7 @@
       hung = 1'b1;
       return;
     end
-    finish_update(index, started, finished);
+    finish_fade(index, started, finished);
     hung = fades_done == finished;
   endtask
 
--- a/tb/unit/periph_ahb_regs.sv
+++ b/tb/unit/periph_ahb_regs.sv
@@ -144,7 +144,7 @@
     expect_read(DISP_HI, 32'h0);
     expect_read(WIN_FLAT, 32'h0);
     expect_read(WIN_TAPER, 32'h0);
-    expect_read(ID, 32'hCDC5_0104);
+    expect_read(ID, 32'hCDC5_0304);
     check(!irq && !request, "irq and request low after reset");
 
     // Read and write bits
@@ -172,7 +172,7 @@
     // Read-only bits ignore writes
     write(ID, 32'h0);
     write(STATUS, 32'hFFFF_F0FF);
-    expect_read(ID, 32'hCDC5_0104);
+    expect_read(ID, 32'hCDC5_0304);
     expect_read(STATUS, 32'h0);
 
     // Errors: sizes, alignment, unmapped words
@@ -270,19 +270,20 @@
     expect_read(STATUS, 32'h0000_0201);
     check(request_disp == 48'h8765_CAFE_F00D, "snapshot unchanged by refused START");
 
-    // Acknowledge: DONE, request dropped, busy until the acknowledge drops
+    // Acknowledge: request dropped, busy until the acknowledge drops, and
+    // DONE at the first edge after that
     acknowledge = 1'b1;
     next_cycle();
     next_cycle();
     check(!request, "request dropped on acknowledge");
-    expect_read(STATUS, 32'h0000_0301);
-    check(irq, "irq follows DONE with IRQ_ENABLE");
+    expect_read(STATUS, 32'h0000_0201);
+    check(!irq, "irq waits for DONE");
     write(CTRL, 32'h3);
-    expect_read(STATUS, 32'h0000_0301);
+    expect_read(STATUS, 32'h0000_0201);
     check(!request, "START refused while the acknowledge is high");
     acknowledge = 1'b0;
-    next_cycle();
     expect_read(STATUS, 32'h0000_0300);
+    check(irq, "irq follows DONE with IRQ_ENABLE");
 
     // Write one to clear, zero leaves
     write(STATUS, 32'h0000_0000);
@@ -308,6 +309,31 @@
     write(STATUS, 32'h0000_0100);
     write(CTRL, 32'h0);
 
+    // START in answer to DONE: the acknowledge stays high for seven cycles
+    // after the request drops, and a START written as soon as a read shows
+    // DONE must be accepted
+    write(CTRL, 32'h1);
+    fork
+      begin
+        acknowledge = 1'b1;
+        repeat (8) next_cycle();
+        acknowledge = 1'b0;
+      end
+    join_none
+    value = '0;
+    for (int n = 0; n < 12 && !value[8]; n++)
+      read(STATUS, value);
+    check(value == 32'h0000_0100, $sformatf("STATUS %08h when DONE is first read, expected DONE alone", value));
+    write(CTRL, 32'h1);
+    check(request, "START in answer to DONE accepted");
+    expect_read(STATUS, 32'h0000_0101);
+    acknowledge = 1'b1;
+    repeat (2) next_cycle();
+    acknowledge = 1'b0;
+    next_cycle();
+    write(STATUS, 32'h0000_0100);
+    expect_read(STATUS, 32'h0);
+
     // clk_dsp reset during a request aborts it
     write(CTRL, 32'h1);
     check(request, "request for the abort test");
--- a/tb/unit/periph_handshake.sv
+++ b/tb/unit/periph_handshake.sv
@@ -219,7 +219,9 @@
     next_cycle();
   endtask
 
-  // Ends with STATUS idle: no request, no acknowledge, no update, no reset
+  // Ends with STATUS idle: no request, no acknowledge, no update, no reset.
+  // DONE is set one cycle after BUSY falls, so the flags come from one more
+  // read, which must still be idle.
   task automatic wait_idle(output logic [31:0] status);
     int polls;
     polls = 0;
@@ -228,6 +230,8 @@
       polls++;
     end while ((status[5:0] != 6'd0) && polls < 200);
     check(status[5:0] == 6'd0, $sformatf("no return to idle, STATUS %08h", status));
+    read(STATUS, status);
+    check(status[5:0] == 6'd0, $sformatf("idle for one read only, STATUS %08h", status));
   endtask
 
   task automatic request_start(input logic [47:0] disp);
