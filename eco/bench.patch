diff -ruN a/tb/panay_xc_tb.sv b/tb/panay_xc_tb.sv
--- a/tb/panay_xc_tb.sv
+++ b/tb/panay_xc_tb.sv
@@ -170,9 +170,8 @@
   bench_random  valid_random;
 
   // Transmit monitors
-  bit           tx_valid_expected [PORTS];
-  bit           tx_valid_checked [PORTS];
   bit           tx_active [PORTS];
+  realtime      calendar_start [PORTS];
   realtime      core_rise_time;
   realtime      tx_rise_time [PORTS];
   bit           tx_pulse_timed [PORTS];
@@ -212,9 +211,8 @@
       rx_word_index[p] = 0;
       rx_words_sent[p] = 0;
       rx_words_valid[p] = 0;
-      tx_valid_expected[p] = 0;
-      tx_valid_checked[p] = 0;
       tx_active[p] = 0;
+      calendar_start[p] = 0;
       tx_rise_time[p] = 0;
       tx_pulse_timed[p] = 0;
     end
@@ -451,10 +449,11 @@
   task automatic monitor_word(int port, logic valid, logic cal, logic [263:0] data);
     bit active;
     active = valid === 1'b1 && core_rst_n === 1'b1 && test_mode === 1'b0;
-    if (tx_valid_checked[port] && test_mode === 1'b0 && valid !== tx_valid_expected[port])
-      bench_error($sformatf("tx%0d_valid is %b, expected %b", port, valid, tx_valid_expected[port]));
-    if (tx_valid_checked[port] && test_mode === 1'b0 && $isunknown(cal))
-      bench_error($sformatf("tx%0d_cal unknown", port));
+    if (test_mode === 1'b0) begin
+      model.launch(port, valid, cal, data);
+      if (cal === 1'b1)
+        calendar_start[port] = tx_rise_time[port];
+    end
     if (!active) begin
       if (tx_active[port])
         model.transmit_gap(port);
@@ -514,6 +513,98 @@
   );
 
   // ==========================================================================
+  // Transmit enable seen by the model
+  // ==========================================================================
+
+  bit          control_pending = 0;
+  bit          control_unresolved = 0;
+  bit          status_read_answer = 0;
+  logic [33:0] ring_entered [2];
+  wire         ring_root = test_mode ? scan_clk : ring_clk;
+
+  // Nothing is judged from the core reset pin falling until the synchronizers
+  // have let the core go, a few core cycles after it rises.
+  localparam int CORE_RESET_TAIL = 6;
+
+  int core_reset_age = 0;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n !== 1'b1) begin
+      if (!model.transmit_reset || core_reset_age > 0) begin
+        model.transmit_reset_start();
+        control_pending = 0;
+        control_unresolved = 0;
+      end
+      core_reset_age = 0;
+    end
+    else if (core_reset_age < CORE_RESET_TAIL) begin
+      core_reset_age++;
+      if (core_reset_age == CORE_RESET_TAIL)
+        model.transmit_reset_end();
+    end
+  end
+
+  // CONTROL may take a written value from the cycle in which its data word
+  // enters the node, so the model hears of each write request on ring_in and
+  // then of its answer on ring_out, two ring cycles later. The access has
+  // ended once NODE_STATUS shows nothing outstanding or the node accepts
+  // another core access. After a ring reset in an accepted write, that write
+  // may or may not have been performed, so both values stay allowed until the
+  // next CONTROL write has ended.
+
+  function automatic bit node_request(logic [33:0] word);
+    return word[33] && word[32] && word[31:24] == 8'h5A && word[22:21] == 2'b00;
+  endfunction
+
+  always @(posedge ring_root) begin
+    logic [33:0] entered;
+    logic [33:0] leaving;
+    logic [33:0] answered;
+    bit          core_access;
+    entered = {ring_in_valid, ring_in_sop, ring_in_data};
+    leaving = {ring_out_valid, ring_out_sop, ring_out_data};
+    answered = ring_entered[1];
+
+    if (ring_rst_n !== 1'b1 && test_mode !== 1'b1 && control_pending) begin
+      control_pending = 0;
+      control_unresolved = 1;
+    end
+
+    // Answers leave first, so that an access ends before a later one starts
+    if (status_read_answer && leaving[33] && leaving[0] === 1'b0 && !control_unresolved) begin
+      model.control_complete(0);
+      control_pending = 0;
+    end
+    status_read_answer = 0;
+    if (node_request(answered)) begin
+      core_access = answered[15:0] != 16'hFFFF && answered[15:0] != 16'hFFFE;
+      if (answered[23] && answered[15:0] == REG_CONTROL) begin
+        if (leaving[33] && leaving[32] && leaving[22:21] == RING_ACCEPTED) begin
+          if (!control_unresolved)
+            model.control_complete(1);
+          control_pending = 1;
+          control_unresolved = 0;
+        end
+        else
+          model.control_refused();
+      end
+      else if (core_access && leaving[33] && leaving[32] && leaving[22:21] == RING_ACCEPTED
+               && !control_unresolved) begin
+        model.control_complete(0);
+        control_pending = 0;
+      end
+      else if (!answered[23] && answered[15:0] == 16'hFFFE)
+        status_read_answer = leaving[33] && leaving[32] && leaving[22:21] == RING_ACCEPTED;
+    end
+
+    if (node_request(ring_entered[0]) && ring_entered[0][23] && ring_entered[0][15:0] == REG_CONTROL
+        && entered[33] && !entered[32])
+      model.control_requested(entered[2:0]);
+    ring_entered[1] = ring_entered[0];
+    ring_entered[0] = entered;
+  end
+
+  // ==========================================================================
   // Register access
   // ==========================================================================
 
@@ -692,7 +783,7 @@
     logic [31:0] id;
     apply_reset_all();
     reg_read(REG_ID, id);
-    if (id !== 32'h5058_4301)
+    if (id !== 32'h5058_4302)
       bench_error($sformatf("ID reads %h", id));
     start_plan(plan);
   endtask
@@ -713,10 +804,6 @@
     swap_maps(3'b111, 3'b111);
     reg_write(REG_CONTROL, 32'h7);
     wait_core(30);
-    for (int p = 0; p < PORTS; p++) begin
-      tx_valid_expected[p] = 1;
-      tx_valid_checked[p] = 1;
-    end
     model.resync_all($realtime);
     for (int p = 0; p < PORTS; p++)
       traffic_on[p] = 1;
@@ -747,10 +834,6 @@
   // After a core reset: maps empty, bank 0 active, transmit disabled
   function automatic void scoreboard_resync_all();
     model.clear_maps();
-    for (int p = 0; p < PORTS; p++) begin
-      tx_valid_expected[p] = 0;
-      tx_valid_checked[p] = 0;
-    end
     model.resync_all($realtime);
   endfunction
 
diff -ruN a/tb/tests_control.svh b/tb/tests_control.svh
--- a/tb/tests_control.svh
+++ b/tb/tests_control.svh
@@ -16,7 +16,7 @@
 localparam logic [15:0] ADDRESS_REALIGNS    = 16'h000C;
 localparam logic [15:0] ADDRESS_NODE_STATUS = 16'hFFFE;
 localparam logic [15:0] ADDRESS_RESULT      = 16'hFFFF;
-localparam logic [31:0] ID_VALUE            = 32'h5058_4301;
+localparam logic [31:0] ID_VALUE            = 32'h5058_4302;
 localparam logic [31:0] MARKS_RESET         = 32'h0000_1C08;
 
 localparam logic [1:0]  STATUS_ACCEPTED     = 2'b01;
@@ -320,16 +320,8 @@
   repeat (count) @(negedge ring_clk);
 endtask
 
-// The transmit ports keep sending mapped blocks until the reset has crossed, so only
-// the valid check stops here and the scoreboard is resynchronized after the release
-task automatic hold_tx_checks();
-  for (int p = 0; p < 3; p++)
-    tx_valid_checked[p] = 1'b0;
-endtask
-
 task automatic pulse_core_reset(int cycles);
   core_rst_n = 1'b0;
-  hold_tx_checks();
   wait_core(cycles);
   core_rst_n = 1'b1;
 endtask
@@ -790,7 +782,6 @@
   logic [31:0] data;
 
   core_rst_n = 1'b0;
-  hold_tx_checks();
   wait_core(CORE_RESET_CYCLES);
   ring.idle(4);
   node_status(state);
@@ -1084,7 +1075,6 @@
   // Core reset: requests during it are busy, then a write in the first cycle after it
   bench_note("core reset in traffic");
   core_rst_n = 1'b0;
-  hold_tx_checks();
   wait_core(CORE_RESET_CYCLES);
   ring.idle(4);
   ring.write_reg(ADDRESS_MARKS, 32'h1F0F, status);
@@ -1373,7 +1363,6 @@
     wait_core(position);
     @(negedge core_clk);
     core_rst_n = 1'b0;
-    hold_tx_checks();
     @(negedge core_clk);
     core_rst_n = 1'b1;
     wait_calendars(4);
