diff -ruN a/tb/panay_xc_tb.sv b/tb/panay_xc_tb.sv
--- a/tb/panay_xc_tb.sv	2026-12-25 13:49:56.131525342 +0000
+++ b/tb/panay_xc_tb.sv	2026-12-25 13:53:32.807989854 +0000
@@ -539,7 +539,7 @@
   always @(posedge core_clk) begin
     if (core_rst_n !== 1'b1) begin
       if (!model.transmit_reset || core_reset_age > 0) begin
-        model.transmit_reset_start();
+        model.transmit_reset_start($realtime);
         control_pending = 0;
         control_unresolved = 0;
       end
@@ -606,7 +606,7 @@
 
     if (node_request(ring_entered[0]) && ring_entered[0][23] && ring_entered[0][15:0] == REG_CONTROL
         && entered[33] && !entered[32]) begin
-      model.control_requested(entered[2:0]);
+      model.control_requested(entered[2:0], $realtime);
       control_request_time = $realtime;
     end
     ring_entered[1] = ring_entered[0];
@@ -792,7 +792,7 @@
     logic [31:0] id;
     apply_reset_all();
     reg_read(REG_ID, id);
-    if (id !== 32'h5058_4302)
+    if (id !== 32'h5058_4303)
       bench_error($sformatf("ID reads %h", id));
     start_plan(plan);
   endtask
@@ -1564,6 +1564,7 @@
 
   `include "tests_control.svh"
   `include "tests_enable.svh"
+  `include "tests_drop.svh"
 
   // ==========================================================================
   // Run
diff -ruN a/tb/tests_control.svh b/tb/tests_control.svh
--- a/tb/tests_control.svh	2026-12-25 13:49:56.131656729 +0000
+++ b/tb/tests_control.svh	2026-12-25 13:52:42.229001002 +0000
@@ -16,7 +16,7 @@
 localparam logic [15:0] ADDRESS_REALIGNS    = 16'h000C;
 localparam logic [15:0] ADDRESS_NODE_STATUS = 16'hFFFE;
 localparam logic [15:0] ADDRESS_RESULT      = 16'hFFFF;
-localparam logic [31:0] ID_VALUE            = 32'h5058_4302;
+localparam logic [31:0] ID_VALUE            = 32'h5058_4303;
 localparam logic [31:0] MARKS_RESET         = 32'h0000_1C08;
 
 localparam logic [1:0]  STATUS_ACCEPTED     = 2'b01;
@@ -1479,6 +1479,7 @@
     "enable":      test_enable();
     "enable_reset": test_enable_reset();
     "enable_swap": test_enable_swap();
+    "core_drop":   test_core_drop();
     default:       found = 1'b0;
   endcase
 endtask
diff -ruN a/tb/tests_drop.svh b/tb/tests_drop.svh
--- a/tb/tests_drop.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/tests_drop.svh	2026-12-25 14:03:04.283800626 +0000
@@ -0,0 +1,379 @@
+// ----------------------------------------------------------------------------
+// tests_drop.svh : core accesses cut by a core reset
+// ----------------------------------------------------------------------------
+
+// ============================================================================
+// Cases
+// ============================================================================
+
+localparam int  DROP_CONTROL           = 0;
+localparam int  DROP_MAP               = 1;
+localparam int  DROP_READ              = 2;
+localparam int  DROP_KINDS             = 3;
+
+// The header reaches the node from 0.6 to 23.8 ns after core_rst_n falls,
+// at three points of each ring cycle, which runs past the link closing. The
+// cases behind it move the reset from just after the header to after the
+// core has performed the access.
+localparam int  DROP_AHEAD_CYCLES      = 5;
+localparam real DROP_AHEAD_PHASES [3]  = '{0.6, 2.2, 3.8};
+localparam int  DROP_BEHIND_CYCLES     = 5;
+localparam real DROP_BEHIND_PHASES [2] = '{1.4, 3.9};
+localparam int  DROP_LONG_RESET        = 36;
+
+// The request toggle moves three ring cycles after the header. A reset that
+// falls no later than two ring cycles after the header has core ready low
+// (five core cycles on) before that, so the access is dropped for certain.
+localparam real DROP_CERTAIN_NS        = -10.0;
+
+// Latest header that the node may still accept, three ring cycles after
+// core_rst_n falls
+localparam real DROP_NOTICE_NS         = 15.0;
+
+typedef enum int {
+  DROP_ANSWERED_BUSY,
+  DROP_DROPPED,
+  DROP_COMPLETED
+} drop_outcome_t;
+
+function automatic string drop_outcome_name(drop_outcome_t outcome);
+  case (outcome)
+    DROP_ANSWERED_BUSY: return "busy";
+    DROP_DROPPED:       return "accepted and dropped";
+    default:            return "accepted and completed";
+  endcase
+endfunction
+
+function automatic string drop_kind_name(int kind);
+  case (kind)
+    DROP_CONTROL: return "CONTROL write";
+    DROP_MAP:     return "map write";
+    default:      return "ID read";
+  endcase
+endfunction
+
+// Sample time of the case's header at the node's input stage
+logic [31:0] drop_header = '0;
+realtime     drop_header_time = 0;
+
+always @(posedge ring_clk)
+  if (ring_in_valid && ring_in_sop && (ring_in_data === drop_header))
+    drop_header_time = $realtime;
+
+// ============================================================================
+// One case
+// ============================================================================
+
+// The access is followed by NODE_STATUS reads in the same burst, one in
+// every second ring cycle, from the cycle after the data word or, with
+// shift set, from the one after that. A dropped access shows [1] and [0]
+// high for one ring cycle before [0] falls, and a completed one shows [0]
+// low with [1] low. The reads can miss either, so a write cut late can stay
+// undecided, and its outcome is then taken from [14].
+task automatic drop_case(int kind, int index, real offset_ns, int reset_cycles, bit shift,
+                         output drop_outcome_t outcome, output bit undecided);
+  ring_burst_t words;
+  ring_burst_t seen;
+  logic [15:0] address;
+  logic [31:0] value;
+  logic [31:0] mask;
+  logic [31:0] state;
+  logic [31:0] data;
+  logic [31:0] result_before;
+  logic [1:0]  status;
+  logic [1:0]  answer;
+  realtime     start;
+  realtime     header_time;
+  realtime     fall_time;
+  int          lead;
+  bit          certain;
+  bit          closed_seen;
+  bit          open_done;
+  bit          ended;
+  bit          unflagged_end;
+  string       what;
+
+  case (kind)
+    DROP_CONTROL: begin
+      address = ADDRESS_CONTROL;
+      value = 32'h7;
+      mask = 32'h7;
+    end
+    DROP_MAP: begin
+      address = ingress_address(1, index % 3, index % 20);
+      value = 32'(7'h40 | 7'(index % 32));
+      mask = 32'h7F;
+    end
+    default: begin
+      address = ADDRESS_ID;
+      value = 32'h0;
+      mask = 32'h0;
+    end
+  endcase
+  certain = offset_ns >= DROP_CERTAIN_NS;
+  if (offset_ns >= 0.0)
+    what = $sformatf("%s with its header %0.1f ns after core_rst_n fell", drop_kind_name(kind),
+                     offset_ns);
+  else
+    what = $sformatf("%s with core_rst_n falling %0.1f ns after its header", drop_kind_name(kind),
+                     -offset_ns);
+
+  // Stale flag cleared by a write to ID, which the core completes unrefused
+  control_write(ADDRESS_ID, 32'h0);
+  node_status(state);
+  if (state[14] !== 1'b0)
+    bench_error($sformatf("%s: NODE_STATUS reads %h after a write to ID", what, state));
+  if (kind == DROP_READ) begin
+    ring.read_once(ADDRESS_RESULT, status, result_before);
+    if (result_before === ID_VALUE) begin
+      control_read(ADDRESS_CONTROL, data);
+      ring.read_once(ADDRESS_RESULT, status, result_before);
+    end
+  end
+
+  // Access and NODE_STATUS reads in one burst
+  words = '{default: '0};
+  words[0] = {2'b11, ring.header(8'h5A, kind != DROP_READ, 2'b00, address)};
+  words[1] = {2'b10, value};
+  for (int i = 2 + shift; i < 15; i += 2) begin
+    words[i] = {2'b11, ring.header(8'h5A, 1'b0, 2'b00, ADDRESS_NODE_STATUS)};
+    words[i + 1] = {2'b10, 32'h0};
+  end
+  drop_header = words[0][31:0];
+  drop_header_time = 0;
+
+  // The engine drives the header on the first falling edge after the call,
+  // and the node samples it on the rising edge 2.5 ns later.
+  lead = (offset_ns > 7.0) ? int'($ceil((offset_ns - 7.0) / 5.0)) : 0;
+  @(negedge ring_clk);
+  #0.1;
+  start = $realtime;
+  header_time = start + 5.0 * lead + 7.4;
+  fall_time = header_time - offset_ns;
+  fork
+    begin
+      #(5.0 * lead);
+      ring.send_words(16, words, seen);
+    end
+    begin
+      #(fall_time - start);
+      core_rst_n = 1'b0;
+      wait_core(reset_cycles);
+      core_rst_n = 1'b1;
+    end
+  join
+  scoreboard_resync_all();
+  if ((drop_header_time < header_time - 0.01) || (drop_header_time > header_time + 0.01))
+    bench_error($sformatf("%s: header sampled at %0t, planned at %0t", what, drop_header_time,
+                          header_time));
+
+  // Answer and the reads behind it
+  answer = ring.status_of(seen[0]);
+  closed_seen = 1'b0;
+  open_done = 1'b0;
+  ended = 1'b0;
+  unflagged_end = 1'b0;
+  for (int i = 2 + shift; i < 15; i += 2) begin
+    state = seen[i + 1][31:0];
+    if (ring.status_of(seen[i]) != STATUS_ACCEPTED)
+      bench_error($sformatf("%s: NODE_STATUS read %0d of the burst answered %b", what, i / 2,
+                            ring.status_of(seen[i])));
+    else if (answer == STATUS_ACCEPTED) begin
+      if (state[0] && !ended)
+        closed_seen |= state[1];
+      else if (!state[0]) begin
+        if (!ended)
+          open_done = !state[1] && !closed_seen;
+        ended = 1'b1;
+        unflagged_end |= !state[14];
+      end
+    end
+    else if (state[0] || state[14])
+      bench_error($sformatf("%s: NODE_STATUS %h in the burst after a busy answer", what, state));
+  end
+  if ((answer != STATUS_ACCEPTED) && (answer != STATUS_BUSY))
+    bench_error($sformatf("%s: answered %b", what, answer));
+  if ((answer == STATUS_ACCEPTED) && (offset_ns > DROP_NOTICE_NS))
+    bench_error($sformatf("%s: accepted more than three ring cycles into the reset", what));
+
+  // Link open again. The read-back of a write is a core read, which must
+  // leave [14] as it is.
+  ring_settle(what);
+  data = '0;
+  if (kind == DROP_READ)
+    ring.read_once(ADDRESS_RESULT, status, data);
+  else
+    control_read(address, data);
+  node_status(state);
+
+  undecided = 1'b0;
+  if (answer != STATUS_ACCEPTED)
+    outcome = DROP_ANSWERED_BUSY;
+  else if (certain || closed_seen)
+    outcome = DROP_DROPPED;
+  else if (open_done)
+    outcome = DROP_COMPLETED;
+  else if (kind == DROP_READ)
+    outcome = (data === ID_VALUE) ? DROP_COMPLETED : DROP_DROPPED;
+  else begin
+    undecided = 1'b1;
+    outcome = state[14] ? DROP_DROPPED : DROP_COMPLETED;
+  end
+
+  case (outcome)
+    DROP_ANSWERED_BUSY: begin
+      if (state[14] !== 1'b0)
+        bench_error($sformatf("%s: answered busy, NODE_STATUS[14] set once the link is open (%h)",
+                              what, state));
+    end
+    DROP_DROPPED: begin
+      if (state[14] !== 1'b1)
+        bench_error($sformatf("%s: accepted access dropped, NODE_STATUS[14] clear once the link is open (%h)",
+                              what, state));
+      if (unflagged_end)
+        bench_error($sformatf("%s: accepted access dropped, NODE_STATUS[0] low with [14] clear in the burst",
+                              what));
+      if (open_done)
+        bench_error($sformatf("%s: completed although the core reset came first", what));
+    end
+    default: begin
+      if (state[14] !== 1'b0)
+        bench_error($sformatf("%s: completed unrefused, NODE_STATUS[14] set once the link is open (%h)",
+                              what, state));
+    end
+  endcase
+
+  // Never performed: reset values, and RESULT stale unless the read completed
+  if (kind == DROP_READ) begin
+    if ((outcome == DROP_COMPLETED) && (data !== ID_VALUE))
+      bench_error($sformatf("%s: completed, RESULT reads %h", what, data));
+    if ((outcome != DROP_COMPLETED) && (data !== result_before))
+      bench_error($sformatf("%s: not completed, RESULT reads %h instead of %h", what, data,
+                            result_before));
+  end
+  else if ((data & mask) !== 32'h0)
+    bench_error($sformatf("%s: %h reads %h once the link is open", what, address, data));
+
+  bench_note($sformatf("core_drop: %s, reset of %0d core cycles%s: %s%s", what, reset_cycles,
+                       shift ? ", reads shifted" : "", drop_outcome_name(outcome),
+                       undecided ? " (by NODE_STATUS[14])" : ""));
+endtask
+
+// ============================================================================
+// Test: core_drop
+// ============================================================================
+
+// Core reads and writes sent in each of the first ring cycles of a core
+// reset and across the link closing, then with the reset behind the header.
+// Each must be answered busy, or accepted and reported by NODE_STATUS[14]
+// once the link is open, and none may leave an effect.
+task automatic test_core_drop();
+  drop_outcome_t outcome;
+  bit            undecided;
+  int            accepted [DROP_KINDS];
+  int            busy [DROP_KINDS];
+  int            dropped [DROP_KINDS];
+  int            completed [DROP_KINDS];
+  int            by_flag [DROP_KINDS];
+  int            repeated [DROP_KINDS];
+  int            index;
+  real           offset_ns;
+
+  watchdog_ns = 40000;
+  apply_reset_all();
+  ring_settle("start");
+  expect_reset_values();
+  forget_touched();
+  expect_value(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+  accepted = '{0, 0, 0};
+  busy = '{0, 0, 0};
+  dropped = '{0, 0, 0};
+  completed = '{0, 0, 0};
+  by_flag = '{0, 0, 0};
+  repeated = '{0, 0, 0};
+  index = 0;
+
+  // Reset ahead of the header, up to and past the link closing
+  for (int cycle = 0; cycle < DROP_AHEAD_CYCLES; cycle++)
+    foreach (DROP_AHEAD_PHASES[p])
+      for (int kind = 0; kind < DROP_KINDS; kind++) begin
+        drop_case(kind, index, 5.0 * cycle + DROP_AHEAD_PHASES[p],
+                  (p == 1) ? DROP_LONG_RESET : CORE_RESET_CYCLES, 1'b0, outcome, undecided);
+        index++;
+        if (outcome == DROP_ANSWERED_BUSY)
+          busy[kind]++;
+        else
+          accepted[kind]++;
+      end
+
+  // Reset behind the header. A write left undecided is sent again with the
+  // reads shifted by a ring cycle.
+  for (int cycle = 0; cycle < DROP_BEHIND_CYCLES; cycle++)
+    foreach (DROP_BEHIND_PHASES[p])
+      for (int kind = 0; kind < DROP_KINDS; kind++) begin
+        offset_ns = -(5.0 * cycle + DROP_BEHIND_PHASES[p]);
+        drop_case(kind, index, offset_ns, CORE_RESET_CYCLES, 1'b0, outcome, undecided);
+        if (undecided) begin
+          repeated[kind]++;
+          drop_case(kind, index, offset_ns, CORE_RESET_CYCLES, 1'b1, outcome, undecided);
+        end
+        index++;
+        if (outcome == DROP_DROPPED)
+          dropped[kind]++;
+        else if (outcome == DROP_COMPLETED)
+          completed[kind]++;
+        else
+          bench_error($sformatf("%s answered busy with the link open", drop_kind_name(kind)));
+        if (undecided)
+          by_flag[kind]++;
+      end
+
+  for (int kind = 0; kind < DROP_KINDS; kind++) begin
+    bench_note($sformatf("core_drop: %s: reset ahead %0d accepted, %0d busy; reset behind %0d dropped, %0d completed, %0d sent again, %0d judged by NODE_STATUS[14] alone",
+                         drop_kind_name(kind), accepted[kind], busy[kind], dropped[kind],
+                         completed[kind], repeated[kind], by_flag[kind]));
+    if (accepted[kind] == 0)
+      bench_error($sformatf("no %s answered accepted in the first ring cycles of a core reset",
+                            drop_kind_name(kind)));
+    if (busy[kind] == 0)
+      bench_error($sformatf("no %s answered busy after the link closed", drop_kind_name(kind)));
+    if (dropped[kind] == 0)
+      bench_error($sformatf("no %s dropped with the reset behind its header", drop_kind_name(kind)));
+  end
+  expect_value(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the sweep");
+
+  // A ring reset clears [14], also with an access outstanding
+  drop_case(DROP_CONTROL, index, DROP_AHEAD_PHASES[0], CORE_RESET_CYCLES, 1'b0, outcome,
+            undecided);
+  ring_reset_in_access();
+endtask
+
+// A CONTROL write of 0, with ring_rst_n falling 3.5 ns after its header is
+// sampled, at the minimum length
+task automatic ring_reset_in_access();
+  ring_burst_t words;
+  ring_burst_t seen;
+  logic [31:0] state;
+
+  words = '{default: '0};
+  words[0] = {2'b11, ring.header(8'h5A, 1'b1, 2'b00, ADDRESS_CONTROL)};
+  words[1] = {2'b10, 32'h0};
+  @(negedge ring_clk);
+  #0.1;
+  fork
+    ring.send_words(2, words, seen);
+    begin
+      wait_ring_falling(2);
+      #1.0;
+      pulse_ring_reset(RING_RESET_CYCLES);
+    end
+  join
+  if (ring.status_of(seen[0]) != STATUS_ACCEPTED)
+    bench_error($sformatf("CONTROL write ahead of a ring reset answered %b",
+                          ring.status_of(seen[0])));
+  ring_settle("ring reset in an access");
+  node_status(state);
+  if (state[14] !== 1'b0)
+    bench_error($sformatf("NODE_STATUS reads %h after a ring reset in an access", state));
+  expect_value(ADDRESS_CONTROL, 32'h7, 32'h0, "CONTROL after a ring reset in an access");
+endtask
