diff --git a/model/panay_xc_model.sv b/model/panay_xc_model.sv
index ed03e31..20aa555 100644
--- a/model/panay_xc_model.sv
+++ b/model/panay_xc_model.sv
@@ -92,6 +92,7 @@ package panay_xc_model_pkg;
 
     int            head;
     bit            boundary;
+    bit            boundary_known;
     bit            resync;
     bit            resync_cut;
     realtime       resync_after;
@@ -107,6 +108,7 @@ package panay_xc_model_pkg;
       this.client = client;
       head = 0;
       boundary = 1;
+      boundary_known = 1;
       resync = 1;
       resync_cut = 1;
       resync_after = 0;
@@ -134,6 +136,19 @@ package panay_xc_model_pkg;
         start_resync(after);
     endfunction
 
+    // Substitutes follow the packet boundary of the client's last block, also
+    // in the service that re-centres it. The boundary is not checked once
+    // that service has passed, nor while blocks of the client went unchecked
+    // (a swap window, a transmit gap, a core reset or a parity substitute).
+    function bit boundary_checked();
+      return !resync || (!resync_cut && boundary_known);
+    endfunction
+
+    function void note_boundary(bit value);
+      boundary = value;
+      boundary_known = 1;
+    endfunction
+
     function longint head_position();
       if (head < position.size())
         return position[head];
@@ -307,12 +322,17 @@ package panay_xc_model_pkg;
     endfunction
 
     function void resync_all(realtime after);
-      for (int c = 0; c < MAX_CLIENTS; c++)
+      for (int c = 0; c < MAX_CLIENTS; c++) begin
         streams[c].start_resync(after);
+        streams[c].boundary_known = 0;
+      end
     endfunction
 
     // Window open: the bank select may flip at any calendar boundary until
     // the window is closed. Slots that differ between the banks are loose.
+    // An ingress swap of a port that is down or not aligned flips at once. A
+    // port that is not aligned writes nothing before its next calendar start,
+    // so that flip is the same as one at that calendar boundary.
     function void open_ingress_window(int port);
       ingress_window[port] = 1;
     endfunction
@@ -516,8 +536,10 @@ package panay_xc_model_pkg;
     function void transmit_gap(int port);
       tx_aligned[port] = 0;
       for (int s = 0; s < SLOTS; s++)
-        if (client_valid(active_connection(port, s)))
+        if (client_valid(active_connection(port, s))) begin
           streams[active_connection(port, s)].start_resync(0);
+          streams[active_connection(port, s)].boundary_known = 0;
+        end
     endfunction
 
     // Lane whose client may be either bank's during a swap window
@@ -528,6 +550,10 @@ package panay_xc_model_pkg;
       owner = tag_client(block);
       old_client = connection_map[connection_bank[port]][port][slot];
       new_client = connection_map[1 - connection_bank[port]][port][slot];
+      if (client_valid(old_client))
+        streams[old_client].boundary_known = 0;
+      if (client_valid(new_client))
+        streams[new_client].boundary_known = 0;
       if (is_idle(block) || is_error(block) || owner < 0)
         return;
       if (owner != old_client && owner != new_client)
@@ -555,6 +581,7 @@ package panay_xc_model_pkg;
                            client, port, client_blocks[i]));
           else
             stream.sent_generated++;
+        stream.note_boundary(1);
         return;
       end
 
@@ -563,13 +590,13 @@ package panay_xc_model_pkg;
         if (error_count != client_blocks.size())
           fail($sformatf("client %0d on tx%0d: %0d of %0d lanes substituted in one word",
                          client, port, error_count, client_blocks.size()));
-        if (stream.boundary && !stream.resync)
+        if (stream.boundary && stream.boundary_checked())
           fail($sformatf("client %0d on tx%0d: error block at a packet boundary", client, port));
         stream.sent_error += error_count;
         stream.underrun_lanes += error_count;
         if (stream.resync)
           stream.resync_cut = 1;
-        stream.boundary = 1;
+        stream.note_boundary(1);
         return;
       end
 
@@ -593,6 +620,7 @@ package panay_xc_model_pkg;
         if (stream.head < size)
           stream.head++;
         stream.boundary = 1;
+        stream.boundary_known = 0;
         return;
       end
 
@@ -601,7 +629,7 @@ package panay_xc_model_pkg;
         stream.head++;
         stream.sent_stored++;
         tx_stored[port]++;
-        stream.boundary = is_end_of_packet(block);
+        stream.note_boundary(is_end_of_packet(block));
         if (stream.resync && owner >= 0 && stream.stamp[stream.head - 1] > stream.resync_after)
           stream.resync = 0;
         return;
@@ -609,10 +637,10 @@ package panay_xc_model_pkg;
 
       // Generated idle
       if (is_idle(block)) begin
-        if (!stream.boundary && !stream.resync)
+        if (!stream.boundary && stream.boundary_checked())
           fail($sformatf("client %0d on tx%0d: generated idle inside a packet", stream.client, port));
         stream.sent_generated++;
-        stream.boundary = 1;
+        stream.note_boundary(1);
         if (stream.resync)
           stream.resync_cut = 1;
         return;
@@ -626,7 +654,7 @@ package panay_xc_model_pkg;
         skips_here++;
         stream.sent_stored++;
         tx_stored[port]++;
-        stream.boundary = is_end_of_packet(block);
+        stream.note_boundary(is_end_of_packet(block));
         return;
       end
 
@@ -644,7 +672,7 @@ package panay_xc_model_pkg;
           stream.head = next + 1;
           stream.sent_stored++;
           tx_stored[port]++;
-          stream.boundary = is_end_of_packet(block);
+          stream.note_boundary(is_end_of_packet(block));
           return;
         end
       end
@@ -675,7 +703,7 @@ package panay_xc_model_pkg;
         stream.resync = 0;
         stream.sent_stored++;
         tx_stored[port]++;
-        stream.boundary = is_end_of_packet(block);
+        stream.note_boundary(is_end_of_packet(block));
         return;
       end
       fail($sformatf("client %0d on tx%0d: %0d blocks lost before %h",
@@ -683,7 +711,7 @@ package panay_xc_model_pkg;
       stream.head = index + 1;
       stream.sent_stored++;
       tx_stored[port]++;
-      stream.boundary = is_end_of_packet(block);
+      stream.note_boundary(is_end_of_packet(block));
     endfunction
 
     // ------------------------------------------------------------------------
