--- a/model/panay_xc_model.sv
+++ b/model/panay_xc_model.sv
@@ -156,6 +156,21 @@
     bit            tx_aligned[PORTS];
     longint        tx_stored[PORTS];
 
+    // Transmit valid. enable_values holds the CONTROL values in the order
+    // written: the first is in the register for certain, and each later one
+    // may have reached it. Each port's word 0 moves only forward in the list.
+    logic [2:0]    enable_values[$];
+    int            enable_index[PORTS];
+    bit            transmit_reset;
+    bit            calendar_valid[PORTS];
+    int            launch_word[PORTS];
+    longint        launch_calendar[PORTS];
+    longint        valid_change_calendar[PORTS];
+
+    // Connection bank of each calendar while a swap window is open
+    int            calendar_bank[PORTS];
+    longint        bank_change_calendar[PORTS];
+
     // Checks
     int            mismatches;
     int            report_limit;
@@ -183,7 +198,10 @@
         tx_word[p] = 0;
         tx_aligned[p] = 0;
         tx_stored[p] = 0;
+        launch_calendar[p] = 0;
+        bank_change_calendar[p] = -1;
       end
+      transmit_reset_start();
       mismatches = 0;
       report_limit = 40;
       parity_allowed = 0;
@@ -282,6 +300,7 @@
 
     function void open_connection_window(int port);
       connection_window[port] = 1;
+      bank_change_calendar[port] = -1;
     endfunction
 
     function void close_connection_window(int port);
@@ -643,6 +662,133 @@
       stream.boundary = is_end_of_packet(block);
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Transmit valid
+    // ------------------------------------------------------------------------
+
+    // A CONTROL write whose data word has entered the node
+    function void control_requested(logic [2:0] value);
+      enable_values.push_back(value);
+    endfunction
+
+    // The node answered the newest write busy, so it never reaches the register
+    function void control_refused();
+      int last;
+      last = enable_values.size() - 1;
+      if (last < 1)
+        return;
+      for (int p = 0; p < PORTS; p++)
+        if (enable_index[p] == last) begin
+          fail($sformatf("tx%0d_valid followed a CONTROL write that was answered busy", p));
+          enable_index[p] = last - 1;
+        end
+      void'(enable_values.pop_back());
+    endfunction
+
+    // Every write before the newest (or up to it) has been performed
+    function void control_complete(bit newest_pending);
+      int keep;
+      keep = newest_pending ? 2 : 1;
+      while (enable_values.size() > keep) begin
+        void'(enable_values.pop_front());
+        for (int p = 0; p < PORTS; p++)
+          if (enable_index[p] > 0)
+            enable_index[p]--;
+      end
+    endfunction
+
+    // Core reset: CONTROL returns to 0, and txN_valid is cleared whatever the
+    // word, so nothing is judged until the reset has ended
+    function void transmit_reset_start();
+      transmit_reset = 1;
+      enable_values.delete();
+      enable_values.push_back(3'b000);
+      for (int p = 0; p < PORTS; p++) begin
+        enable_index[p] = 0;
+        calendar_valid[p] = 0;
+        launch_word[p] = -1;
+        valid_change_calendar[p] = -1;
+        calendar_bank[p] = -1;
+      end
+    endfunction
+
+    function void transmit_reset_end();
+      transmit_reset = 0;
+    endfunction
+
+    // Every word launched in functional mode. txN_valid changes only with
+    // txN_cal, to a value that CONTROL held at the launch.
+    function void launch(int port, logic valid, logic cal, logic [263:0] data);
+      int index;
+      if (cal === 1'b1) begin
+        launch_word[port] = 0;
+        launch_calendar[port]++;
+        calendar_bank[port] = -1;
+      end
+      else if (launch_word[port] >= 0)
+        launch_word[port] = (launch_word[port] + 1) % WORDS;
+      if (transmit_reset)
+        return;
+
+      if ($isunknown(valid) || $isunknown(cal)) begin
+        fail($sformatf("tx%0d_valid %b and tx%0d_cal %b unknown", port, valid, port, cal));
+        return;
+      end
+      if (cal) begin
+        index = enable_index[port];
+        while (index < enable_values.size() && enable_values[index][port] !== valid)
+          index++;
+        if (index == enable_values.size())
+          fail($sformatf("tx%0d_valid is %b at word 0, CONTROL.tx_enable[%0d] %b", port, valid, port,
+                         enable_values[enable_index[port]][port]));
+        else
+          enable_index[port] = index;
+        if (valid != calendar_valid[port])
+          valid_change_calendar[port] = launch_calendar[port];
+        calendar_valid[port] = valid;
+      end
+      else if (valid != calendar_valid[port]) begin
+        fail($sformatf("tx%0d_valid changed to %b at word %0d", port, valid, launch_word[port]));
+        calendar_valid[port] = valid;
+      end
+
+      if (connection_window[port] && launch_word[port] >= 0)
+        classify_bank(port, data);
+    endfunction
+
+    // Lanes of a swap window whose block names one bank's client. One
+    // calendar must come from one bank, and the new bank is never left.
+    // Words sent with valid low are classified too, since they still carry
+    // the scheduler's blocks.
+    function void classify_bank(int port, logic [263:0] data);
+      for (int j = 0; j < LANES; j++) begin
+        int slot;
+        int owner;
+        int bank;
+        slot = 4 * launch_word[port] + j;
+        if (!connection_slot_loose(port, slot))
+          continue;
+        owner = tag_client(data[66*j +: 66]);
+        if (owner < 0)
+          continue;
+        if (owner == connection_map[connection_bank[port]][port][slot])
+          bank = 0;
+        else if (owner == connection_map[1 - connection_bank[port]][port][slot])
+          bank = 1;
+        else
+          continue;
+        if (calendar_bank[port] >= 0 && calendar_bank[port] != bank)
+          fail($sformatf("tx%0d calendar %0d mixes both connection banks (slot %0d)",
+                         port, launch_calendar[port], slot));
+        if (bank == 0 && bank_change_calendar[port] >= 0)
+          fail($sformatf("tx%0d returned to the old connection bank in calendar %0d",
+                         port, launch_calendar[port]));
+        if (bank == 1 && bank_change_calendar[port] < 0)
+          bank_change_calendar[port] = launch_calendar[port];
+        calendar_bank[port] = bank;
+      end
+    endfunction
+
     // Fill of a client in slot positions of its port
     function longint fill(int client);
       int port;
