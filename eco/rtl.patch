diff -ru a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -50,7 +50,7 @@
   input  logic [16:0] client_counter_value
 );
 
-  localparam logic [31:0] ID_VALUE        = 32'h5058_4301;
+  localparam logic [31:0] ID_VALUE        = 32'h5058_4302;
   localparam logic [7:0]  LOW_MARK_RESET  = 8'd8;
   localparam logic [7:0]  HIGH_MARK_RESET = 8'd28;
   localparam int          NUM_COUNTERS    = 10;
diff -ru a/rtl/tx_port.sv b/rtl/tx_port.sv
--- a/rtl/tx_port.sv
+++ b/rtl/tx_port.sv
@@ -28,6 +28,7 @@
   logic         hold_clk;
   logic [263:0] holding_data;
   logic         holding_cal;
+  logic         holding_enable;
 
   // The gate is also opened in reset so that the calendar bit clears.
   clock_gate u_hold_gate (
@@ -41,12 +42,17 @@
     holding_data <= hold_data;
   end
 
+  // The port's enable travels with the holding word, so CONTROL is sampled
+  // on a core edge. A launch-edge sample would race the divided clock in
+  // zero-delay simulation and disagree with the layout by one calendar.
   always_ff @(posedge hold_clk) begin
     if (!rst_n) begin
-      holding_cal <= 1'b0;
+      holding_cal    <= 1'b0;
+      holding_enable <= 1'b0;
     end
     else begin
-      holding_cal <= hold_cal;
+      holding_cal    <= hold_cal;
+      holding_enable <= tx_enable;
     end
   end
 
@@ -65,12 +71,21 @@
   // would not pass on in time.
   always_ff @(posedge tx_clk) begin
     if (!rst_n) begin
-      tx_valid <= 1'b0;
-      tx_cal   <= 1'b0;
+      tx_cal <= 1'b0;
     end
     else begin
-      tx_valid <= tx_enable;
-      tx_cal   <= holding_cal;
+      tx_cal <= holding_cal;
+    end
+  end
+
+  // The enable is launched only with word 0, so that every calendar is sent
+  // wholly valid or wholly invalid.
+  always_ff @(posedge tx_clk) begin
+    if (!rst_n) begin
+      tx_valid <= 1'b0;
+    end
+    else if (holding_cal) begin
+      tx_valid <= holding_enable;
     end
   end
 
