diff -ruN a/model/panay_xc_model.sv b/model/panay_xc_model.sv
--- a/model/panay_xc_model.sv	2026-12-25 19:20:46.723199582 +0000
+++ b/model/panay_xc_model.sv	2026-12-25 19:48:33.944674896 +0000
@@ -14,9 +14,18 @@
   localparam int LANES          = 4;
   localparam int MAX_CLIENTS    = 64;
 
-  // The node sees a core reset up to three ring cycles after core_rst_n
-  // falls, and the data word follows the header by one more.
-  localparam real CORE_RESET_NOTICE_NS = 20.0;
+  // Ring node timing around a core reset
+  localparam real RING_PERIOD_NS       = 5.0;
+  localparam int  SYNC_STAGES          = 2;
+  localparam real NEVER_NS             = 1.0e15;
+
+  // Outcome of a core access that the node answered accepted
+  typedef enum int {
+    ACCESS_PERFORMED,
+    ACCESS_DROPPED,
+    ACCESS_EITHER,
+    ACCESS_RING_RESET
+  } access_outcome_t;
 
   typedef logic [65:0] block_t;
 
@@ -166,12 +175,21 @@
     logic [2:0]    enable_values[$];
     int            enable_index[PORTS];
     bit            transmit_reset;
-    realtime       transmit_reset_time;
     bit            calendar_valid[PORTS];
     int            launch_word[PORTS];
     longint        launch_calendar[PORTS];
     longint        valid_change_calendar[PORTS];
 
+    // Core resets as the core logic takes them: reset_pending rising, the
+    // core logic entering and leaving reset. A time still to come is held
+    // at NEVER_NS. Ring resets as driven at the pin.
+    real           core_period_ns;
+    realtime       pending_times[$];
+    realtime       entry_times[$];
+    realtime       exit_times[$];
+    realtime       ring_fall_times[$];
+    realtime       ring_rise_times[$];
+
     // Connection bank of each calendar while a swap window is open
     int            calendar_bank[PORTS];
     longint        bank_change_calendar[PORTS];
@@ -206,7 +224,8 @@
         launch_calendar[p] = 0;
         bank_change_calendar[p] = -1;
       end
-      transmit_reset_start(-1000.0);
+      transmit_reset_start();
+      core_period_ns = 0.853333;
       mismatches = 0;
       report_limit = 40;
       parity_allowed = 0;
@@ -671,12 +690,11 @@
     // Transmit valid
     // ------------------------------------------------------------------------
 
-    // A CONTROL write whose data word has entered the node. One that enters
-    // during a core reset, or before the node can have seen the reset, is
-    // never performed: the node answers it busy, or accepts it and drops it
-    // when the link closes.
-    function void control_requested(logic [2:0] value, realtime now);
-      if (transmit_reset || now - transmit_reset_time <= CORE_RESET_NOTICE_NS)
+    // A CONTROL write whose data word has entered the node. The node answers
+    // busy while the core is in reset. A write that it accepted before is
+    // performed, and control_refused removes one that it answered busy.
+    function void control_requested(logic [2:0] value);
+      if (transmit_reset)
         return;
       enable_values.push_back(value);
     endfunction
@@ -709,9 +727,8 @@
 
     // Core reset: CONTROL returns to 0, and txN_valid is cleared whatever the
     // word, so nothing is judged until the reset has ended
-    function void transmit_reset_start(realtime now);
+    function void transmit_reset_start();
       transmit_reset = 1;
-      transmit_reset_time = now;
       enable_values.delete();
       enable_values.push_back(3'b000);
       for (int p = 0; p < PORTS; p++) begin
@@ -800,6 +817,88 @@
       end
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Ring node answers around resets
+    // ------------------------------------------------------------------------
+
+    function void core_reset_pending(realtime now);
+      pending_times.push_back(now);
+      entry_times.push_back(NEVER_NS);
+      exit_times.push_back(NEVER_NS);
+    endfunction
+
+    function void core_reset_entered(realtime now);
+      if (entry_times.size() > 0 && entry_times[$] == NEVER_NS)
+        entry_times[$] = now;
+    endfunction
+
+    function void core_reset_left(realtime now);
+      if (exit_times.size() > 0 && exit_times[$] == NEVER_NS)
+        exit_times[$] = now;
+    endfunction
+
+    function void ring_reset_pin(bit asserted, realtime now);
+      if (asserted) begin
+        ring_fall_times.push_back(now);
+        ring_rise_times.push_back(NEVER_NS);
+      end
+      else if (ring_rise_times.size() > 0 && ring_rise_times[$] == NEVER_NS)
+        ring_rise_times[$] = now;
+    endfunction
+
+    // The node samples reset_pending through its own synchronizer, which may
+    // take a metastable first sample, so a header that it samples up to two
+    // ring cycles after reset_pending rises may still be accepted. After the
+    // core logic leaves reset, core ready rises two core edges later and
+    // reset_pending one more, and the node needs a ring cycle to see it.
+    function bit core_busy_required(realtime header);
+      for (int i = pending_times.size() - 1; i >= 0; i--)
+        if (header >= pending_times[i] + SYNC_STAGES * RING_PERIOD_NS
+            && header <= exit_times[i] + 3 * core_period_ns + RING_PERIOD_NS - 0.5)
+          return 1;
+      return ring_closed(header);
+    endfunction
+
+    // From the ring reset's synchronizer to the link's first opening, at
+    // least four ring cycles after the release
+    function bit ring_closed(realtime header);
+      for (int i = ring_fall_times.size() - 1; i >= 0; i--)
+        if (header >= ring_fall_times[i] + SYNC_STAGES * RING_PERIOD_NS
+            && header <= ring_rise_times[i] + 4 * RING_PERIOD_NS)
+          return 1;
+      return 0;
+    endfunction
+
+    // Outcome of an accepted core access from the times at which the node
+    // sampled its header and its data word. The request toggle moves two ring
+    // cycles after the data word, the core sees it within three core cycles
+    // and takes six more to acknowledge, and the node sees that within two
+    // ring cycles. A data word in the ring cycle after the header is always
+    // in time; a later one that moves the toggle after core ready has fallen
+    // is dropped.
+    function access_outcome_t core_access_outcome(realtime header, realtime data);
+      realtime toggle;
+      realtime finish;
+      toggle = data + SYNC_STAGES * RING_PERIOD_NS;
+      finish = toggle + 9 * core_period_ns + SYNC_STAGES * RING_PERIOD_NS;
+      for (int i = 0; i < ring_fall_times.size(); i++)
+        if (ring_fall_times[i] <= finish + RING_PERIOD_NS
+            && ring_rise_times[i] + 4 * RING_PERIOD_NS >= header)
+          return ACCESS_RING_RESET;
+      for (int i = 0; i < entry_times.size(); i++) begin
+        if (entry_times[i] < header || exit_times[i] < header)
+          continue;
+        if (data <= header + RING_PERIOD_NS + 0.5)
+          return ACCESS_PERFORMED;
+        if (toggle >= entry_times[i] + core_period_ns)
+          return ACCESS_DROPPED;
+        if (finish + SYNC_STAGES * RING_PERIOD_NS <= entry_times[i])
+          return ACCESS_PERFORMED;
+        return ACCESS_EITHER;
+      end
+      return ACCESS_PERFORMED;
+    endfunction
+
     // Fill of a client in slot positions of its port
     function longint fill(int client);
       int port;
