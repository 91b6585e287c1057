diff -ru a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -50,7 +50,7 @@
   input  logic [16:0] client_counter_value
 );
 
-  localparam logic [31:0] ID_VALUE        = 32'h5058_4302;
+  localparam logic [31:0] ID_VALUE        = 32'h5058_4303;
   localparam logic [7:0]  LOW_MARK_RESET  = 8'd8;
   localparam logic [7:0]  HIGH_MARK_RESET = 8'd28;
   localparam int          NUM_COUNTERS    = 10;
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -79,6 +79,7 @@
   logic            request_armed;
   logic            access_outstanding;
   logic            access_complete;
+  logic            access_dropped;
   logic            swap_forward;
   logic            request_toggle;
   logic            request_write;
@@ -215,17 +216,25 @@
     end
   end
 
-  // RESULT and refusal flag
+  // RESULT
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      result_register <= 32'd0;
+    end else if (access_complete && !request_write) begin
+      result_register <= completion_data;
+    end
+  end
+
+  // Refusal flag, also set by an access that a core reset dropped. A drop
+  // and a completion never meet, since the link closes only a ring cycle
+  // after the node has seen core ready low.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      result_register  <= 32'd0;
       refused_register <= 1'b0;
-    end else if (access_complete) begin
-      if (request_write) begin
-        refused_register <= completion_refused;
-      end else begin
-        result_register  <= completion_data;
-      end
+    end else if (access_dropped) begin
+      refused_register <= 1'b1;
+    end else if (access_complete && request_write) begin
+      refused_register <= completion_refused;
     end
   end
 
@@ -294,6 +303,7 @@
     end
   end
 
+  assign access_dropped  = access_outstanding && !link_open;
   assign access_complete = access_outstanding && !core_data_pending && !request_armed && core_ready_seen && (request_toggle == acknowledge_seen);
 
   // Held request, stable for a ring cycle before the toggle
