diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 19:12:53.471655068 +0000
+++ b/design.json	2026-12-25 19:12:53.458450948 +0000
@@ -4,6 +4,7 @@
     "rtl/panay_pkg.sv",
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
+    "rtl/reset_delay.sv",
     "rtl/clock_gate.sv",
     "rtl/clock_mux.sv",
     "rtl/clock_divider.sv",
diff -ruN a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv	2026-12-25 19:12:53.473905999 +0000
+++ b/rtl/csr_block.sv	2026-12-25 19:12:53.458296409 +0000
@@ -50,7 +50,7 @@
   input  logic [16:0] client_counter_value
 );
 
-  localparam logic [31:0] ID_VALUE        = 32'h5058_4303;
+  localparam logic [31:0] ID_VALUE        = 32'h5058_4304;
   localparam logic [7:0]  LOW_MARK_RESET  = 8'd8;
   localparam logic [7:0]  HIGH_MARK_RESET = 8'd28;
   localparam int          NUM_COUNTERS    = 10;
diff -ruN a/rtl/panay_xc.sv b/rtl/panay_xc.sv
--- a/rtl/panay_xc.sv	2026-12-25 19:12:53.471058239 +0000
+++ b/rtl/panay_xc.sv	2026-12-25 19:12:53.457326199 +0000
@@ -100,7 +100,10 @@
   logic       tx_root;
   logic       divided_clk;
   logic [2:0] rx_root;
+  logic       seen_rst_n;
   logic       divider_rst_n;
+  logic       reset_pending;
+  logic       core_ready;
   logic       rst_n;
   logic       ring_sync_rst_n;
 
@@ -149,7 +152,19 @@
     .clk       (core_root),
     .raw_rst_n (core_rst_n),
     .test_mode (test_mode),
-    .rst_n     (divider_rst_n)
+    .rst_n     (seen_rst_n)
+  );
+
+  // The core enters reset 64 cycles after the pin is seen low, and the ring
+  // node answers busy from the rise of reset_pending, so that an access that
+  // the node accepted just before is performed first.
+  reset_delay u_reset_delay (
+    .clk           (core_root),
+    .seen_rst_n    (seen_rst_n),
+    .test_mode     (test_mode),
+    .core_ready    (core_ready),
+    .delayed_rst_n (divider_rst_n),
+    .reset_pending (reset_pending)
   );
 
   // The rest of the core leaves reset two cycles after the divider, so that
@@ -436,6 +451,8 @@
     .ring_rst_n           (ring_sync_rst_n),
     .core_clk             (core_root),
     .core_rst_n           (rst_n),
+    .reset_pending        (reset_pending),
+    .core_ready           (core_ready),
     .ring_in_valid        (ring_in_valid),
     .ring_in_sop          (ring_in_sop),
     .ring_in_data         (ring_in_data),
diff -ruN a/rtl/reset_delay.sv b/rtl/reset_delay.sv
--- a/rtl/reset_delay.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/reset_delay.sv	2026-12-25 19:12:53.321479679 +0000
@@ -0,0 +1,65 @@
+// ----------------------------------------------------------------------------
+// reset_delay.sv : core reset delay and reset-pending level
+// ----------------------------------------------------------------------------
+
+module reset_delay (
+  input  logic clk,
+  input  logic seen_rst_n,
+  input  logic test_mode,
+  input  logic core_ready,
+  output logic delayed_rst_n,
+  output logic reset_pending
+);
+
+  logic       low_seen;
+  logic       low_seen_last;
+  logic       running;
+  logic       start;
+  logic       finish;
+  logic [5:0] count;
+  logic       reset_active;
+  logic       pending;
+
+  assign low_seen = !seen_rst_n;
+  assign running  = reset_active || (count != 6'd0);
+  assign start    = low_seen && (!low_seen_last || !running);
+  assign finish   = reset_active && !low_seen && (count[1:0] == 2'b11);
+
+  always_ff @(posedge clk) begin
+    low_seen_last <= low_seen;
+  end
+
+  // No reset of its own: a start clears the count, and a fall of the pin
+  // makes it known in a four-state simulation.
+  always_ff @(posedge clk) begin
+    if (start) begin
+      count <= 6'd1;
+    end else if (finish || !running) begin
+      count <= 6'd0;
+    end else begin
+      count <= count + 6'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (finish) begin
+      reset_active <= 1'b0;
+    end else if (count == 6'd63 && !start) begin
+      reset_active <= 1'b1;
+    end
+  end
+
+  // Held until core ready rises with the delay idle, which is only after the
+  // delayed reset has ended.
+  always_ff @(posedge clk) begin
+    if (low_seen) begin
+      pending <= 1'b1;
+    end else if (core_ready && !running) begin
+      pending <= 1'b0;
+    end
+  end
+
+  assign delayed_rst_n = !reset_active || test_mode;
+  assign reset_pending = pending && !test_mode;
+
+endmodule
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv	2026-12-25 19:12:53.474178811 +0000
+++ b/rtl/ring_node.sv	2026-12-25 19:12:53.457974936 +0000
@@ -9,6 +9,8 @@
   input  logic            ring_rst_n,
   input  logic            core_clk,
   input  logic            core_rst_n,
+  input  logic            reset_pending,
+  output logic            core_ready,
 
   // Register ring
   input  logic            ring_in_valid,
@@ -89,11 +91,11 @@
   logic            refused_register;
 
   logic            acknowledge_toggle;
-  logic            core_ready;
   logic [31:0]     completion_data;
   logic            completion_refused;
   logic            acknowledge_seen;
   logic            core_ready_seen;
+  logic            pending_seen;
 
   logic [2:0][1:0] ingress_state_seen;
   logic [2:0][1:0] connection_state_seen;
@@ -180,8 +182,9 @@
 
   assign map_write_blocked = header_write && ((hit_ingress_map && ingress_blocked) || (hit_connection_map && connection_blocked));
 
-  // Accept or busy
-  assign core_accept   = link_open && core_ready_seen && !access_outstanding && !map_write_blocked;
+  // Accept or busy. While the core's reset is pending, the core registers
+  // answer busy although the link may still be open.
+  assign core_accept   = link_open && !pending_seen && core_ready_seen && !access_outstanding && !map_write_blocked;
   assign local_accept  = hit_node_status || !access_outstanding;
   assign header_accept = hit_local ? local_accept : core_accept;
   assign core_header   = header_hit && !hit_local && core_accept;
@@ -196,7 +199,7 @@
                         ingress_active,
                         connection_pending,
                         ingress_pending,
-                        !link_open,
+                        !link_open || pending_seen,
                         access_outstanding};
 
   assign local_read_value = local_read_status ? node_status : result_register;
@@ -373,6 +376,14 @@
     .sync_out ({acknowledge_seen, core_ready_seen})
   );
 
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_pending_sync (
+    .clk      (ring_clk),
+    .async_in (reset_pending),
+    .sync_out (pending_seen)
+  );
+
   // Gray coded per port, so every sample is an old or a new state
   sync_2ff #(
     .WIDTH (12)
