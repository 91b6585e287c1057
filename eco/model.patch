diff -ruN a/model/panay_xc_model.sv b/model/panay_xc_model.sv
--- a/model/panay_xc_model.sv	2026-12-25 13:49:56.131943737 +0000
+++ b/model/panay_xc_model.sv	2026-12-25 13:53:35.511593114 +0000
@@ -14,6 +14,10 @@
   localparam int LANES          = 4;
   localparam int MAX_CLIENTS    = 64;
 
+  // The node sees a core reset up to three ring cycles after core_rst_n
+  // falls, and the data word follows the header by one more.
+  localparam real CORE_RESET_NOTICE_NS = 20.0;
+
   typedef logic [65:0] block_t;
 
   localparam block_t IDLE_BLOCK  = {2'b10, 8'h1E, 56'h0};
@@ -162,6 +166,7 @@
     logic [2:0]    enable_values[$];
     int            enable_index[PORTS];
     bit            transmit_reset;
+    realtime       transmit_reset_time;
     bit            calendar_valid[PORTS];
     int            launch_word[PORTS];
     longint        launch_calendar[PORTS];
@@ -201,7 +206,7 @@
         launch_calendar[p] = 0;
         bank_change_calendar[p] = -1;
       end
-      transmit_reset_start();
+      transmit_reset_start(-1000.0);
       mismatches = 0;
       report_limit = 40;
       parity_allowed = 0;
@@ -666,8 +671,13 @@
     // Transmit valid
     // ------------------------------------------------------------------------
 
-    // A CONTROL write whose data word has entered the node
-    function void control_requested(logic [2:0] value);
+    // A CONTROL write whose data word has entered the node. One that enters
+    // during a core reset, or before the node can have seen the reset, is
+    // never performed: the node answers it busy, or accepts it and drops it
+    // when the link closes.
+    function void control_requested(logic [2:0] value, realtime now);
+      if (transmit_reset || now - transmit_reset_time <= CORE_RESET_NOTICE_NS)
+        return;
       enable_values.push_back(value);
     endfunction
 
@@ -699,8 +709,9 @@
 
     // Core reset: CONTROL returns to 0, and txN_valid is cleared whatever the
     // word, so nothing is judged until the reset has ended
-    function void transmit_reset_start();
+    function void transmit_reset_start(realtime now);
       transmit_reset = 1;
+      transmit_reset_time = now;
       enable_values.delete();
       enable_values.push_back(3'b000);
       for (int p = 0; p < PORTS; p++) begin
