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
@@ -65,12 +65,21 @@
   // would not pass on in time.
   always_ff @(posedge tx_clk) begin
     if (!rst_n) begin
-      tx_valid <= 1'b0;
-      tx_cal   <= 1'b0;
+      tx_cal <= 1'b0;
     end
     else begin
+      tx_cal <= holding_cal;
+    end
+  end
+
+  // The enable is taken only with word 0, so that every calendar is sent
+  // wholly valid or wholly invalid.
+  always_ff @(posedge tx_clk) begin
+    if (!rst_n) begin
+      tx_valid <= 1'b0;
+    end
+    else if (holding_cal) begin
       tx_valid <= tx_enable;
-      tx_cal   <= holding_cal;
     end
   end
 
