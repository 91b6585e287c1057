diff -ruN a/tests/reset_known_tb.sv b/tests/reset_known_tb.sv
--- a/tests/reset_known_tb.sv	2026-12-25 19:51:27.921668203 +0000
+++ b/tests/reset_known_tb.sv	2026-12-25 19:51:27.924112437 +0000
@@ -4,7 +4,9 @@
 
 `timescale 1ns/1ps
 
-module reset_known_tb;
+module reset_known_tb #(
+  parameter bit NETLIST = 1'b0
+);
 
   `include "panay_xc_ports.svh"
 
@@ -19,6 +21,32 @@
   initial #1.5 forever #1.28 rx_clk2 = ~rx_clk2;
   always #2.5 ring_clk = ~ring_clk;
 
+  // ==========================================================================
+  // Reset delay registers
+  // ==========================================================================
+
+  // By name in the RTL, and as flat flops in a netlist, whose QN output is
+  // known exactly when the register is
+  logic [5:0] delay_count;
+  logic       delay_active;
+  logic       delay_pending;
+
+  if (NETLIST) begin : g_netlist
+    assign delay_count = {dut.\u_reset_delay.count[5]$_DFF_P_ .QN,
+                          dut.\u_reset_delay.count[4]$_DFF_P_ .QN,
+                          dut.\u_reset_delay.count[3]$_DFF_P_ .QN,
+                          dut.\u_reset_delay.count[2]$_DFF_P_ .QN,
+                          dut.\u_reset_delay.count[1]$_DFF_P_ .QN,
+                          dut.\u_reset_delay.count[0]$_DFF_P_ .QN};
+    assign delay_active = dut.\u_reset_delay.reset_active$_DFFE_PP_ .QN;
+    assign delay_pending = dut.\u_reset_delay.pending$_DFFE_PP_ .QN;
+  end
+  else begin : g_rtl
+    assign delay_count = dut.u_reset_delay.count;
+    assign delay_active = dut.u_reset_delay.reset_active;
+    assign delay_pending = dut.u_reset_delay.pending;
+  end
+
   task automatic check(string name, logic value);
     if ($isunknown(value)) begin
       $display("ERROR: %s is unknown at %0.3f ns", name, $realtime);
@@ -26,19 +54,32 @@
     end
   endtask
 
-  // Control outputs from the cycle in which the core leaves reset
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+
+  // The delay's counter has no reset, and only a start after the pin was
+  // seen high makes it known, so core_rst_n is high for the first core
+  // cycles. +pin_low_from_start holds it low from time 0 instead, which must
+  // leave the counter unknown. Every reset is then held for 120 ns, past the
+  // 64 core cycles of the delay.
   initial begin
     hold_inputs_low();
-    #40;
+    if (!$test$plusargs("pin_low_from_start"))
+      core_rst_n = 1'b1;
+    repeat (5) @(posedge core_clk);
+    #0.2;
+    core_rst_n = 1'b0;
+    #120;
     core_rst_n = 1'b1;
     rx_rst_n0 = 1'b1;
     rx_rst_n1 = 1'b1;
     rx_rst_n2 = 1'b1;
     ring_rst_n = 1'b1;
 
-    // The core leaves reset three core cycles after the pin, through its two
-    // synchronizers; the transmit flops take their reset one cycle earlier.
-    repeat (3) @(posedge core_clk);
+    // The delay ends at most four core cycles after its synchronizer sees
+    // the pin high, and the second synchronizer adds two more.
+    repeat (10) @(posedge core_clk);
     repeat (100) begin
       @(negedge core_clk);
       check("tx0_valid", tx0_valid);
@@ -52,10 +93,13 @@
       check("tx_clk2", tx_clk2);
       check("ring_out_valid", ring_out_valid);
       check("ring_out_sop", ring_out_sop);
+      check("u_reset_delay count", ^delay_count);
+      check("u_reset_delay reset_active", delay_active);
+      check("u_reset_delay pending", delay_pending);
 
       // In a netlist scan_out is the last flop of each chain, which may hold
       // data that no reset touches.
-      if (!$test$plusargs("netlist"))
+      if (!NETLIST)
         check("scan_out", ^scan_out);
     end
     if (unknowns == 0)
@@ -66,3 +110,10 @@
   end
 
 endmodule
+
+// The same run on a netlist
+module reset_known_netlist_tb;
+
+  reset_known_tb #(.NETLIST(1'b1)) bench ();
+
+endmodule
