diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -107,7 +107,10 @@
       "+test=ring",
       "+test=reset_alone",
       "+test=reset_min",
-      "+test=shift"
+      "+test=shift",
+      "+test=enable",
+      "+test=enable_reset",
+      "+test=enable_swap"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/enable_cycle_tb.sv b/tb/enable_cycle_tb.sv
--- a/tb/enable_cycle_tb.sv
+++ b/tb/enable_cycle_tb.sv
@@ -0,0 +1,159 @@
+// ----------------------------------------------------------------------------
+// enable_cycle_tb.sv : transmit valid against CONTROL at each word 0 load
+// ----------------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module enable_cycle_tb;
+
+  localparam int CALENDAR_CYCLES = 15;
+
+  panay_xc_tb bench ();
+
+  // ==========================================================================
+  // State before each core edge
+  // ==========================================================================
+
+  // Everything is sampled at the falling edge of the core clock, where it
+  // holds what the next rising edge sees. A calendar's enable is CONTROL as
+  // held before the core edge at which the port's holding register loads its
+  // word 0, and each port's calendar is counted from that edge.
+  logic [2:0] enable_held;
+  logic [2:0] valid_held;
+  logic [2:0] load_held;
+  logic [2:0] cal_load_held;
+  logic [2:0] word0_enable;
+  logic       reset_held;
+  bit         launched;
+  longint     core_count;
+  longint     word0_count [3];
+  int         checked_word0;
+  int         changes [3][2][CALENDAR_CYCLES];
+  int         errors;
+
+  wire  [2:0] tx_enable = bench.dut.u_csr_block.tx_enable;
+  wire        core_reset_n = bench.dut.rst_n;
+  wire  [2:0] tx_valid = {bench.tx2_valid, bench.tx1_valid, bench.tx0_valid};
+  wire  [2:0] tx_cal = {bench.tx2_cal, bench.tx1_cal, bench.tx0_cal};
+  wire  [2:0] hold_load = {bench.dut.g_tx[2].u_tx_port.hold_load,
+                           bench.dut.g_tx[1].u_tx_port.hold_load,
+                           bench.dut.g_tx[0].u_tx_port.hold_load};
+  wire  [2:0] hold_cal = {bench.dut.g_tx[2].u_tx_port.hold_cal,
+                          bench.dut.g_tx[1].u_tx_port.hold_cal,
+                          bench.dut.g_tx[0].u_tx_port.hold_cal};
+
+  initial begin
+    launched = 0;
+    core_count = 0;
+    word0_count = '{-1, -1, -1};
+    word0_enable = 'x;
+    checked_word0 = 0;
+    errors = 0;
+    reset_held = 0;
+    for (int port = 0; port < 3; port++)
+      for (int phase = 0; phase < CALENDAR_CYCLES; phase++) begin
+        changes[port][0][phase] = 0;
+        changes[port][1][phase] = 0;
+      end
+  end
+
+  always @(posedge bench.dut.tx_root)
+    if (bench.test_mode === 1'b0)
+      launched = 1;
+
+  // ==========================================================================
+  // Checks after each core edge
+  // ==========================================================================
+
+  always @(negedge bench.dut.core_root) begin
+    logic [2:0] changed;
+    int         phase;
+
+    if (bench.test_mode !== 1'b0) begin
+      reset_held = 0;
+      launched = 0;
+      word0_count = '{-1, -1, -1};
+    end
+    else begin
+      core_count++;
+
+      // The holding register's load of word 0 takes CONTROL as held before
+      // that edge
+      if (reset_held === 1'b1 && !$isunknown({load_held, cal_load_held, enable_held}))
+        for (int port = 0; port < 3; port++)
+          if (load_held[port] && cal_load_held[port]) begin
+            word0_enable[port] = enable_held[port];
+            word0_count[port] = core_count;
+          end
+      if (reset_held !== 1'b1)
+        word0_enable = 'x;
+
+      // Word 0 is launched with that enable, and no other word changes
+      // txN_valid
+      if (launched && reset_held === 1'b1 && !$isunknown(valid_held)) begin
+        for (int port = 0; port < 3; port++) begin
+          if (tx_cal[port] === 1'b1 && !$isunknown(word0_enable[port])) begin
+            checked_word0++;
+            if (tx_valid[port] !== word0_enable[port]) begin
+              errors++;
+              $error("tx%0d word 0 launched with tx%0d_valid %b, but CONTROL.tx_enable[%0d] was %b before the holding register loaded it",
+                     port, port, tx_valid[port], port, word0_enable[port]);
+            end
+          end
+          else if (tx_valid[port] !== valid_held[port]) begin
+            errors++;
+            $error("tx%0d_valid changed to %b at a word other than 0", port, tx_valid[port]);
+          end
+        end
+      end
+      launched = 0;
+
+      // Core cycle of the calendar in which CONTROL changed, 0 being the
+      // holding register's load of word 0
+      changed = tx_enable ^ enable_held;
+      if (reset_held === 1'b1 && core_reset_n === 1'b1 && !$isunknown(changed))
+        for (int port = 0; port < 3; port++)
+          if (changed[port] && word0_count[port] >= 0) begin
+            phase = int'((core_count - word0_count[port]) % CALENDAR_CYCLES);
+            changes[port][tx_enable[port]][phase]++;
+          end
+
+      enable_held = tx_enable;
+      valid_held = tx_valid;
+      load_held = hold_load;
+      cal_load_held = hold_cal;
+      reset_held = core_reset_n;
+    end
+  end
+
+  // ==========================================================================
+  // Summary
+  // ==========================================================================
+
+  // With +calendar_sweep every port must have been enabled and disabled in
+  // every core cycle of the calendar, the load of word 0 included
+  final begin
+    int missing;
+    bit sweep;
+    sweep = $test$plusargs("calendar_sweep");
+    missing = 0;
+    for (int port = 0; port < 3; port++)
+      for (int direction = 0; direction < 2; direction++) begin
+        string line;
+        line = $sformatf("port %0d %-7s", port, direction ? "enable" : "disable");
+        for (int phase = 0; phase < CALENDAR_CYCLES; phase++) begin
+          line = {line, $sformatf(" %2d", changes[port][direction][phase])};
+          if (changes[port][direction][phase] == 0)
+            missing++;
+        end
+        $display("CONTROL changes by core cycle of the calendar: %s", line);
+      end
+    $display("ENABLE CYCLE word 0 launches checked %0d, errors %0d, core cycles without a change %0d",
+             checked_word0, errors, missing);
+    if (errors == 0 && (missing == 0 || !sweep) && checked_word0 > 0)
+      $display("ENABLE CYCLE PASS");
+    else
+      $display("ENABLE CYCLE FAIL");
+  end
+
+endmodule
diff -ruN a/tb/panay_xc_tb.sv b/tb/panay_xc_tb.sv
--- a/tb/panay_xc_tb.sv
+++ b/tb/panay_xc_tb.sv
@@ -170,12 +170,12 @@
   bench_random  valid_random;
 
   // Transmit monitors
-  bit           tx_valid_expected [PORTS];
-  bit           tx_valid_checked [PORTS];
   bit           tx_active [PORTS];
+  realtime      calendar_start [PORTS];
   realtime      core_rise_time;
   realtime      tx_rise_time [PORTS];
   bit           tx_pulse_timed [PORTS];
+  bit           core_reset_released;
 
   initial begin
     core_clk = 0;
@@ -212,15 +212,18 @@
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
     core_rise_time = 0;
+    core_reset_released = 0;
   end
 
+  always @(posedge core_rst_n)
+    core_reset_released = 1;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -451,10 +454,11 @@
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
@@ -472,13 +476,15 @@
   // tx_clkN is high for one core cycle in three. Only pulses that start and
   // end on core edges in functional mode are timed, so the switch of the
   // clock muxes into and out of shift is left out.
+  // Before the first core reset the divider holds whatever state the
+  // simulation starts from, so no pulse is timed until core_rst_n has risen.
   task automatic tx_clock_edge(int port, logic value);
     bit on_core_edge;
     real high_ns;
     on_core_edge = test_mode === 1'b0 && core_clock_run && $realtime - core_rise_time < 0.1;
     if (value) begin
       tx_rise_time[port] = $realtime;
-      tx_pulse_timed[port] = on_core_edge;
+      tx_pulse_timed[port] = on_core_edge && core_reset_released;
       return;
     end
     high_ns = $realtime - tx_rise_time[port];
@@ -514,6 +520,100 @@
   );
 
   // ==========================================================================
+  // Transmit enable seen by the model
+  // ==========================================================================
+
+  bit          control_pending = 0;
+  bit          control_unresolved = 0;
+  bit          status_read_answer = 0;
+  realtime     control_request_time = 0;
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
+  function automatic bit node_request(logic [33:0] word);
+    return word[33] && word[32] && word[31:24] == 8'h5A && word[22:21] == 2'b00;
+  endfunction
+
+  // CONTROL may take a written value from the cycle in which its data word
+  // enters the node, so the model hears of each write request on ring_in and
+  // then of its answer on ring_out, two ring cycles later. The access has
+  // ended once NODE_STATUS shows nothing outstanding or the node accepts
+  // another core access. After a ring reset in an accepted write, that write
+  // may or may not have been performed, so both values stay allowed until the
+  // next CONTROL write has ended.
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
+        && entered[33] && !entered[32]) begin
+      model.control_requested(entered[2:0]);
+      control_request_time = $realtime;
+    end
+    ring_entered[1] = ring_entered[0];
+    ring_entered[0] = entered;
+  end
+
+  // ==========================================================================
   // Register access
   // ==========================================================================
 
@@ -692,7 +792,7 @@
     logic [31:0] id;
     apply_reset_all();
     reg_read(REG_ID, id);
-    if (id !== 32'h5058_4301)
+    if (id !== 32'h5058_4302)
       bench_error($sformatf("ID reads %h", id));
     start_plan(plan);
   endtask
@@ -713,10 +813,6 @@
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
@@ -747,10 +843,6 @@
   // After a core reset: maps empty, bank 0 active, transmit disabled
   function automatic void scoreboard_resync_all();
     model.clear_maps();
-    for (int p = 0; p < PORTS; p++) begin
-      tx_valid_expected[p] = 0;
-      tx_valid_checked[p] = 0;
-    end
     model.resync_all($realtime);
   endfunction
 
@@ -1471,6 +1563,7 @@
   // ==========================================================================
 
   `include "tests_control.svh"
+  `include "tests_enable.svh"
 
   // ==========================================================================
   // Run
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
@@ -1487,6 +1476,9 @@
     "reset_alone": test_reset_alone();
     "reset_min":   test_reset_min();
     "shift":       test_shift();
+    "enable":      test_enable();
+    "enable_reset": test_enable_reset();
+    "enable_swap": test_enable_swap();
     default:       found = 1'b0;
   endcase
 endtask
diff -ruN a/tb/tests_enable.svh b/tb/tests_enable.svh
--- a/tb/tests_enable.svh
+++ b/tb/tests_enable.svh
@@ -0,0 +1,264 @@
+// ----------------------------------------------------------------------------
+// tests_enable.svh : transmit enable at the calendar boundary
+// ----------------------------------------------------------------------------
+
+localparam int CALENDAR_CYCLES = 15;
+
+// ============================================================================
+// Calendar timing
+// ============================================================================
+
+// Core cycle of port 0's calendar. The other ports' calendars stand a fixed
+// number of core cycles from it, so a sweep over port 0's covers theirs too.
+function automatic int calendar_phase(realtime at);
+  real    period;
+  longint cycles;
+  period = core_high_ns + core_low_ns;
+  cycles = longint'($floor((at - calendar_start[0]) / period + 0.001));
+  return int'(((cycles % CALENDAR_CYCLES) + CALENDAR_CYCLES) % CALENDAR_CYCLES);
+endfunction
+
+// The access engine drives the header on the ring_clk falling edge after a
+// request and the data word on the next one, where the ring watcher samples
+// it half a cycle later. The write is posted just after the falling edge that
+// puts that sample into the wanted core cycle of the calendar. The register
+// changes a fixed number of core cycles after the sample, so covering every
+// core cycle here covers every core cycle of the change too.
+task automatic control_write_at(logic [2:0] value, int phase, output int landed);
+  int waited;
+  waited = 0;
+  do begin
+    @(negedge ring_clk);
+    waited++;
+  end while ((calendar_phase($realtime + 12.5) != phase) && (waited < 200));
+  #0.1;
+  control_write(ADDRESS_CONTROL, 32'(value));
+  landed = calendar_phase(control_request_time);
+endtask
+
+// Every port must send valid calendars again
+task automatic expect_ports_valid(logic [2:0] enabled, string what);
+  for (int p = 0; p < 3; p++)
+    if (model.calendar_valid[p] !== enabled[p])
+      bench_error($sformatf("%s: tx%0d_valid is %b two calendars after CONTROL %b",
+                            what, p, model.calendar_valid[p], enabled));
+endtask
+
+// ============================================================================
+// Test: enable
+// ============================================================================
+
+// Each port is disabled and enabled again with the data word of the write in
+// every core cycle of the calendar, the other two ports staying enabled. The
+// model judges every launched word.
+task automatic test_enable();
+  map_plan    plan;
+  bit         covered [3][2][CALENDAR_CYCLES];
+  int         landed;
+  int         missing;
+  logic [2:0] enabled;
+
+  watchdog_ns = 40000;
+  plan = new();
+  control_plan(plan, 15);
+  apply_reset_all();
+  ring_settle("start");
+  expect_reset_values();
+  forget_touched();
+  start_plan(plan);
+  enabled = 3'b111;
+  for (int port = 0; port < 3; port++)
+    for (int phase = 0; phase < CALENDAR_CYCLES; phase++) begin
+      covered[port][0][phase] = 1'b0;
+      covered[port][1][phase] = 1'b0;
+    end
+
+  for (int round = 0; round < 3; round++)
+    for (int port = 0; port < 3; port++)
+      for (int phase = 0; phase < CALENDAR_CYCLES; phase++) begin
+        if (covered[port][0][phase] && covered[port][1][phase])
+          continue;
+        for (int direction = 0; direction < 2; direction++) begin
+          enabled[port] = direction;
+          control_write_at(enabled, phase, landed);
+          covered[port][direction][landed] = 1'b1;
+          wait_calendars(2);
+          expect_ports_valid(enabled, "enable sweep");
+        end
+      end
+
+  missing = 0;
+  for (int port = 0; port < 3; port++)
+    for (int direction = 0; direction < 2; direction++)
+      for (int phase = 0; phase < CALENDAR_CYCLES; phase++)
+        if (!covered[port][direction][phase]) begin
+          missing++;
+          bench_error($sformatf("no %s write of port %0d in core cycle %0d of the calendar",
+                                direction ? "enable" : "disable", port, phase));
+        end
+  bench_note($sformatf("enable sweep: %0d of 90 port, direction and core cycle cases written",
+                       90 - missing));
+  for (int c = 2; c < 8; c++)
+    expect_traffic(c, 8, "enable sweep");
+endtask
+
+// ============================================================================
+// Test: enable_reset
+// ============================================================================
+
+// A core reset in each core cycle of a calendar, with every port enabled.
+// Every second reset is held long enough for ring requests: a CONTROL write
+// and a map write during it must come back busy and leave nothing behind.
+// After each reset txN_valid stays low until a word 0 launched after the
+// ports are enabled again, in another core cycle each time.
+task automatic test_enable_reset();
+  map_plan     plan;
+  logic [1:0]  status;
+  int          landed;
+  int          busy;
+
+  watchdog_ns = 30000;
+  plan = new();
+  control_plan(plan, 15);
+  apply_reset_all();
+  ring_settle("start");
+  expect_reset_values();
+  forget_touched();
+  start_plan(plan);
+  busy = 0;
+
+  for (int position = 0; position < CALENDAR_CYCLES; position++) begin
+    string what;
+    what = $sformatf("core reset in core cycle %0d of the calendar", position);
+    do
+      @(negedge core_clk);
+    while (calendar_phase($realtime) != position);
+    if (position % 2 == 0)
+      pulse_core_reset(CORE_RESET_CYCLES);
+    else begin
+      core_rst_n = 1'b0;
+      wait_core(CORE_RESET_CYCLES);
+      ring.idle(4);
+      ring.write_reg(ADDRESS_CONTROL, 32'h7, status);
+      if (status != STATUS_BUSY)
+        bench_error($sformatf("%s: CONTROL write answered %b", what, status));
+      else
+        busy++;
+      ring.write_reg(ingress_address(1, 0, 4), 32'h44, status);
+      if (status != STATUS_BUSY)
+        bench_error($sformatf("%s: map write answered %b", what, status));
+      else
+        busy++;
+      core_rst_n = 1'b1;
+    end
+    scoreboard_resync_all();
+    expect_reset_values();
+    forget_touched();
+    ring_settle(what);
+    wait_calendars(3);
+    expect_value(ADDRESS_CONTROL, 32'h7, 32'h0, what);
+    expect_value(ingress_address(1, 0, 4), 32'h7F, 32'h0, what);
+
+    control_write_at(3'b111, (4 * position) % CALENDAR_CYCLES, landed);
+    wait_calendars(2);
+    expect_ports_valid(3'b111, what);
+  end
+  bench_note($sformatf("ring requests answered busy during core reset: %0d", busy));
+endtask
+
+// ============================================================================
+// Test: enable_swap
+// ============================================================================
+
+// Five one-slot clients of port 0 leave on port 2, one in each word of its
+// calendar. Each swap moves every one of them to the next of those slots, so
+// a calendar that mixed the banks would show one client twice or not at all.
+localparam int ROTATED_CLIENTS [5] = '{20, 21, 22, 23, 24};
+localparam int ROTATED_SLOTS [5]   = '{1, 6, 11, 14, 19};
+
+function automatic void rotation_plan(map_plan plan, int shift);
+  control_plan(plan, 15);
+  foreach (ROTATED_CLIENTS[i])
+    plan.add(ROTATED_CLIENTS[i], 0, '{6 + 2 * i}, 2, '{ROTATED_SLOTS[(i + shift) % 5]});
+endfunction
+
+// A connection swap of port 2 and a CONTROL write that changes its enable.
+// The swap lands at the word 0 lookup after its derivation and the enable at
+// the first word 0 launched after the register changes, which on its own
+// comes a calendar or two later. Pending swaps are derived one at a time, so
+// swaps between identical banks of the other maps, requested in the same
+// write, hold the swap of port 2 back by about a calendar each. The CONTROL
+// write then follows the end of the swap request by 0 to 3 ring cycles, and
+// the two meet at one boundary in some trials.
+localparam logic [6:0] HOLDING_SWAPS [2] = '{7'h20, 7'h30};
+
+task automatic swap_with_enable(int shift, bit enable, logic [6:0] holding, int delay,
+                                output bit same_boundary);
+  map_plan     plan;
+  logic [1:0]  status;
+  logic [6:0]  swapped;
+  plan = new();
+  rotation_plan(plan, shift);
+  program_bank(plan, 1 - model.connection_bank[2], 1'b0, 1'b1);
+  ring_settle("rotation bank");
+  swapped = holding | 7'h40;
+  open_windows(swapped[2:0], swapped[6:4], 1'b1);
+
+  ring.write_reg(ADDRESS_SWAP, {25'd0, swapped}, status);
+  if (status != STATUS_ACCEPTED)
+    bench_error($sformatf("swap request %h: status %b", swapped, status));
+  ring_settle("swap request");
+  ring.idle(delay);
+  control_write(ADDRESS_CONTROL, {29'd0, enable, 2'b11});
+  wait_swaps_landed("swap with enable");
+  wait_calendars(2);
+
+  same_boundary = model.valid_change_calendar[2] == model.bank_change_calendar[2];
+  if (model.bank_change_calendar[2] < 0)
+    bench_error("no calendar of port 2 showed the new connection bank");
+  open_windows(swapped[2:0], swapped[6:4], 1'b0);
+  expect_ingress_bank ^= swapped[2:0];
+  expect_connection_bank ^= swapped[6:4];
+  foreach (ROTATED_CLIENTS[i])
+    model.streams[ROTATED_CLIENTS[i]].start_resync(0);
+endtask
+
+// Trials alternate disable and enable of port 2 behind one or two holding
+// swaps, with the CONTROL write delayed by 0 to 3 ring cycles. Each
+// kind must meet its swap at one boundary at least once.
+task automatic test_enable_swap();
+  map_plan plan;
+  bit      same;
+  int      together [2];
+  int      trial;
+
+  watchdog_ns = 30000;
+  plan = new();
+  rotation_plan(plan, 0);
+  foreach (ROTATED_CLIENTS[i])
+    sources[ROTATED_CLIENTS[i]].set_packets(0, 0, 200, 200);
+  apply_reset_all();
+  ring_settle("start");
+  expect_reset_values();
+  forget_touched();
+  start_plan(plan);
+  program_bank(plan, 1 - model.ingress_bank[0], 1'b1, 1'b1);
+  load_expectations();
+  together = '{0, 0};
+
+  trial = 0;
+  foreach (HOLDING_SWAPS[k])
+    for (int delay = 0; delay < 4; delay++)
+      for (int enable = 0; enable < 2; enable++) begin
+        trial++;
+        swap_with_enable(trial, enable, HOLDING_SWAPS[k], delay, same);
+        if (same)
+          together[enable]++;
+      end
+  bench_note($sformatf("swaps of port 2 at the boundary of a disable: %0d, of an enable: %0d",
+                       together[0], together[1]));
+  if (together[0] == 0)
+    bench_error("no swap of port 2 met a disable at its boundary");
+  if (together[1] == 0)
+    bench_error("no swap of port 2 met an enable at its boundary");
+endtask
