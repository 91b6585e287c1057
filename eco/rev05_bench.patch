diff --git a/tb/panay_xc_tb.sv b/tb/panay_xc_tb.sv
index 4199adc..d2ad5c1 100644
--- a/tb/panay_xc_tb.sv
+++ b/tb/panay_xc_tb.sv
@@ -141,10 +141,19 @@ module panay_xc_tb;
   // ==========================================================================
 
   string        test_name;
+  string        run_name;
   int           bench_errors;
   int           watchdog_ns;
   bit           finished;
 
+  // A run of two tests starts the second from this time and counts the
+  // first one's model mismatches here
+  realtime      part_start;
+  int           part_first_error;
+  int           part_first_ring_error;
+  int           earlier_mismatches;
+  longint       earlier_cycles;
+
   real          core_period_ns;
   real          core_high_ns;
   real          core_low_ns;
@@ -153,6 +162,8 @@ module panay_xc_tb;
   bit           rx_clock_stop [PORTS];
   bit           core_clock_run;
   bit           ring_clock_run;
+  bit           ring_clock_park;
+  bit           ring_clock_parked;
   bit           scan_clock_run;
 
   panay_xc_model model;
@@ -163,12 +174,22 @@ module panay_xc_tb;
   int           valid_low_percent [PORTS];
   bit           inject_cal [PORTS];
   bit           omit_cal [PORTS];
+  bit           cal_off [PORTS];
+  int           filler_eop_percent [PORTS];
   int           calendar_gap [PORTS];
   int           gap_words [PORTS];
   int           rx_word_index [PORTS];
   longint       rx_words_sent [PORTS];
   longint       rx_words_valid [PORTS];
   bench_random  valid_random;
+  bench_random  filler_random;
+
+  // Ingress bank that the sources and the model follow from a chosen calendar
+  realtime      ingress_flip_after [PORTS];
+  bit           ingress_flip_armed [PORTS];
+  bit           ingress_flip_last_old [PORTS];
+  realtime      ingress_flip_time [PORTS];
+  int unsigned  ingress_flip_serial [MAX_CLIENTS];
 
   // Transmit monitors
   bit           tx_active [PORTS];
@@ -193,34 +214,14 @@ module panay_xc_tb;
     scan_in = '0;
     bench_errors = 0;
     finished = 0;
-    watchdog_ns = 20000;
-    core_cycle = 0;
-    rx_phase_ps = '{100, 900, 1700};
-    rx_clock_stop = '{0, 0, 0};
-    core_clock_run = 1;
-    ring_clock_run = 1;
-    scan_clock_run = 0;
-    model = new(32);
-    for (int c = 0; c < MAX_CLIENTS; c++)
-      sources[c] = new(c);
-    valid_random = new(4242);
-    for (int p = 0; p < PORTS; p++) begin
-      traffic_on[p] = 0;
-      valid_low_percent[p] = 0;
-      inject_cal[p] = 0;
-      omit_cal[p] = 0;
-      calendar_gap[p] = 0;
-      gap_words[p] = 0;
-      rx_word_index[p] = 0;
-      rx_words_sent[p] = 0;
-      rx_words_valid[p] = 0;
-      tx_active[p] = 0;
-      calendar_start[p] = 0;
-      tx_rise_time[p] = 0;
-      tx_pulse_timed[p] = 0;
-    end
-    core_rise_time = 0;
-    core_reset_released = 0;
+    part_start = 0;
+    part_first_error = 0;
+    part_first_ring_error = 0;
+    earlier_mismatches = 0;
+    earlier_cycles = 0;
+    ring_clock_park = 0;
+    ring_clock_parked = 0;
+    clear_bench_state();
   end
 
   // ==========================================================================
@@ -374,10 +375,16 @@ module panay_xc_tb;
     rx_clk2 = 0;
   end
 
+  // The ring clock can be parked low and restarted from a new time origin
   initial forever begin
     #2.5;
     if (ring_clock_run)
       ring_clk = ~ring_clk;
+    if (ring_clock_park && !ring_clk) begin
+      ring_clock_parked = 1;
+      wait (!ring_clock_park);
+      ring_clock_parked = 0;
+    end
   end
 
   initial forever begin
@@ -392,7 +399,7 @@ module panay_xc_tb;
 
   function automatic void bench_error(string text);
     bench_errors++;
-    if (bench_errors <= 60)
+    if (bench_errors - part_first_error <= 60)
       $display("ERROR: %0t %s", $realtime, text);
   endfunction
 
@@ -402,13 +409,13 @@ module panay_xc_tb;
 
   task automatic finish_bench();
     int total;
-    total = bench_errors + model.mismatches + int'(ring.errors);
+    total = bench_errors + earlier_mismatches + model.mismatches + int'(ring.errors);
     if (finished)
       return;
     finished = 1;
     $display("SUMMARY test=%s bench_errors=%0d model_mismatches=%0d ring_errors=%0d",
-             test_name, bench_errors, model.mismatches, ring.errors);
-    $display("FIGURE cycles %0d", core_cycle);
+             run_name, bench_errors, earlier_mismatches + model.mismatches, ring.errors);
+    $display("FIGURE cycles %0d", earlier_cycles + core_cycle);
     if (total == 0)
       $display("BENCH PASS");
     else
@@ -418,7 +425,7 @@ module panay_xc_tb;
 
   initial begin
     #1;
-    while ($realtime < watchdog_ns)
+    while ($realtime - part_start < watchdog_ns)
       #100;
     bench_error($sformatf("watchdog at %0d ns", watchdog_ns));
     finish_bench();
@@ -461,11 +468,39 @@ module panay_xc_tb;
     model.receive_reset(port, !value, $realtime);
   endtask
 
-  // Unmapped slots carry blocks tagged with an out-of-range client
+  // Unmapped slots carry blocks tagged with an out-of-range client, data
+  // blocks or, at filler_eop_percent, ordered sets that end a packet
   function automatic block_t filler_block(int port, int slot, longint word);
+    if (filler_eop_percent[port] > 0 && filler_random.chance(filler_eop_percent[port]))
+      return ordered_set_block(200 + port, 32'(word * SLOTS + slot));
     return data_block(200 + port, 32'(word * SLOTS + slot));
   endfunction
 
+  // The inactive ingress bank of a port is taken by the sources and the model
+  // from the second calendar begun at or after ingress_flip_after. The
+  // calendar between is never sent, because a client re-centred at a swap
+  // restarts in the calendar after the one whose start commits it. Clients
+  // that change are re-centred in the model from the flip on.
+  function automatic void follow_ingress_flip(int port);
+    bit changed [MAX_CLIENTS];
+    if (!ingress_flip_armed[port] || $realtime < ingress_flip_after[port])
+      return;
+    if (!ingress_flip_last_old[port]) begin
+      ingress_flip_last_old[port] = 1;
+      return;
+    end
+    model.changed_clients(3'(1 << port), 3'b000, changed);
+    model.ingress_bank[port] = 1 - model.ingress_bank[port];
+    foreach (changed[c])
+      if (changed[c]) begin
+        model.streams[c].start_resync($realtime);
+        ingress_flip_serial[c] = sources[c].serial;
+      end
+    ingress_flip_armed[port] = 0;
+    ingress_flip_last_old[port] = 0;
+    ingress_flip_time[port] = $realtime;
+  endfunction
+
   task automatic drive_word(int port);
     logic [263:0] data;
     bit valid;
@@ -488,10 +523,14 @@ module panay_xc_tb;
         rx_word_index[port] = 0;
       end
       cal = rx_word_index[port] == 0;
+      if (cal)
+        follow_ingress_flip(port);
       if (cal && omit_cal[port]) begin
         omit_cal[port] = 0;
         cal = 0;
       end
+      if (cal_off[port])
+        cal = 0;
       for (int j = 0; j < LANES; j++) begin
         int slot;
         int client;
@@ -1717,30 +1756,177 @@ module panay_xc_tb;
   `include "tests_enable.svh"
   `include "tests_drop.svh"
 
+  // ==========================================================================
+  // Bench state at time zero
+  // ==========================================================================
+
+  function automatic void clear_bench_state();
+    watchdog_ns = 20000;
+    core_cycle = 0;
+    rx_phase_ps = '{100, 900, 1700};
+    rx_clock_stop = '{0, 0, 0};
+    core_clock_run = 1;
+    ring_clock_run = 1;
+    scan_clock_run = 0;
+    model = new(32);
+    for (int c = 0; c < MAX_CLIENTS; c++)
+      sources[c] = new(c);
+    valid_random = new(4242);
+    filler_random = new(5353);
+    for (int p = 0; p < PORTS; p++) begin
+      traffic_on[p] = 0;
+      valid_low_percent[p] = 0;
+      inject_cal[p] = 0;
+      omit_cal[p] = 0;
+      cal_off[p] = 0;
+      filler_eop_percent[p] = 0;
+      ingress_flip_after[p] = 0;
+      ingress_flip_armed[p] = 0;
+      ingress_flip_last_old[p] = 0;
+      ingress_flip_time[p] = 0;
+      calendar_gap[p] = 0;
+      gap_words[p] = 0;
+      rx_word_index[p] = 0;
+      rx_words_sent[p] = 0;
+      rx_words_valid[p] = 0;
+      tx_active[p] = 0;
+      calendar_start[p] = 0;
+      tx_rise_time[p] = 0;
+      tx_pulse_timed[p] = 0;
+    end
+    foreach (ingress_flip_serial[c])
+      ingress_flip_serial[c] = 0;
+    core_rise_time = 0;
+    core_reset_released = 0;
+
+    // Reset model and transmit enable
+    core_reset_known = 0;
+    core_divider_release_time = 0;
+    core_reset_age = 0;
+    control_pending = 0;
+    control_unresolved = 0;
+    status_read_answer = 0;
+    control_request_time = 0;
+    pending_status_reads = 0;
+    control_data_waiting = 0;
+    control_data_passed = 0;
+    control_answered = 0;
+    control_accepted = 0;
+    sweep_words_reported = 0;
+  endfunction
+
+  // ==========================================================================
+  // Second test of a run
+  // ==========================================================================
+
+  // +then=NAME runs a second test after the first in the same simulation.
+  // Every domain is reset, the bench and the model are cleared, and the clocks
+  // restart from a new time origin in the phases that they have at time zero.
+  // The design then starts from its reset state, where a run of the second
+  // test alone starts from the simulator's initial values.
+  function automatic void report_part();
+    $display("PART test=%s bench_errors=%0d model_mismatches=%0d ring_errors=%0d",
+             test_name, bench_errors - part_first_error, model.mismatches,
+             int'(ring.errors) - part_first_ring_error);
+  endfunction
+
+  task automatic restart_bench();
+    // Traffic and ring activity of the first test end
+    for (int p = 0; p < PORTS; p++) begin
+      traffic_on[p] = 0;
+      sparse_run[p] = 0;
+    end
+    ring_chatter_run = 0;
+    core_clock_run = 1;
+    ring_clock_run = 1;
+    test_mode = 0;
+    scan_en = 0;
+    while (access_pending || ring.request_lock)
+      @(posedge ring_clk);
+
+    // Every domain in reset, then the core alone out of it as at time zero
+    core_rst_n = 0;
+    ring_rst_n = 0;
+    rx_rst_n0 = 0;
+    rx_rst_n1 = 0;
+    rx_rst_n2 = 0;
+    wait_core(3);
+    while (!core_logic_reset)
+      @(posedge core_clk);
+    core_rst_n = 1;
+    wait_core_reset_over();
+    wait_calendars(4);
+
+    // No receive pulse may span the new origin
+    rx_clock_stop = '{1, 1, 1};
+    wait_core(8);
+    ring_clock_park = 1;
+    wait (ring_clock_parked);
+    @(negedge core_clk);
+
+    report_part();
+    earlier_mismatches += model.mismatches;
+    earlier_cycles += core_cycle;
+    part_first_error = bench_errors;
+    part_first_ring_error = ring.errors;
+    part_start = $realtime;
+    bench_note($sformatf("second test from %0t", part_start));
+    clear_bench_state();
+    clear_control_state();
+    clear_drop_state();
+    clear_swap_state();
+    clear_boundary_state();
+    ring.check_enable = 1;
+    sram_fault_pkg::flip_writes = 0;
+    sram_fault_pkg::flip_bit = 0;
+    ring_clock_park = 0;
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
 
-  initial begin
+  task automatic run_test(string name);
     bit found;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
     #0.1;
     model.core_period_ns = core_high_ns + core_low_ns;
-    case (test_name)
+    case (name)
       "workload": test_workload();
       "maps":     test_maps();
       "marks":    test_marks();
       "errors":   test_errors();
       "sweep":    test_sweep();
+      "slot_move": test_slot_move();
+      "swap_unaligned": test_swap_unaligned();
+      "boundary_bypass": test_boundary_bypass();
       default: begin
-        run_control_test(test_name, found);
+        run_control_test(name, found);
         if (!found)
-          bench_error($sformatf("unknown test %s", test_name));
+          bench_error($sformatf("unknown test %s", name));
       end
     endcase
     wait_calendars(2);
+  endtask
+
+  initial begin
+    string next_name;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    run_name = test_name;
+    run_test(test_name);
+    if ($value$plusargs("then=%s", next_name)) begin
+      run_name = {test_name, "+", next_name};
+      restart_bench();
+      test_name = next_name;
+      run_test(test_name);
+      report_part();
+    end
     finish_bench();
   end
 
+  // Tests with processes of their own stand after the run's process, so that
+  // those processes leave the random numbers of the other runs as they were
+  `include "tests_swap.svh"
+  `include "tests_boundary.svh"
+
 endmodule
diff --git a/tb/tests_boundary.svh b/tb/tests_boundary.svh
new file mode 100644
index 0000000..f64e0a2
--- /dev/null
+++ b/tb/tests_boundary.svh
@@ -0,0 +1,134 @@
+// ----------------------------------------------------------------------------
+// tests_boundary.svh : packet boundary of services six cycles apart
+// ----------------------------------------------------------------------------
+
+// ============================================================================
+// Test: boundary_bypass
+// ============================================================================
+
+// Client 2 (n = 5) leaves on tx2 words 1 and 4 only. Port 2 serves word w in
+// core cycle 15k + 3w + 2, so the service of word 1 comes 6 cycles after that
+// of word 4 and reads its context in the cycle in which word 4's last lane
+// writes its packet boundary. Word 4 comes 9 cycles after word 1.
+localparam int BYPASS_CLIENT = 2;
+localparam int BYPASS_WORD   = 1;
+
+// Generated idles in word 1 that the run must show, so that enough
+// decisions rest on the bypassed boundary
+localparam int BYPASS_IDLES_MIN = 30;
+
+bit bypass_watch = 1'b0;
+int bypass_tx_word = -1;
+bit bypass_last_eop = 1'b1;
+int bypass_idles [WORDS];
+int bypass_inside [WORDS];
+
+function automatic bit bypass_slot(int slot);
+  return slot == 4 || slot == 5 || slot == 16 || slot == 17 || slot == 18;
+endfunction
+
+// Client 2's gaps hold ordered sets only, so every idle that it sends is
+// generated. A substitute follows the block sent before it: the error block
+// inside a packet, the generated idle at a boundary.
+always @(negedge tx_clk2) begin
+  if (!bypass_watch || tx2_valid !== 1'b1 || core_reset_near)
+    bypass_tx_word = -1;
+  else begin
+    bit first;
+    bit word_error;
+    bit word_idle;
+    if (tx2_cal === 1'b1)
+      bypass_tx_word = 0;
+    else if (bypass_tx_word >= 0)
+      bypass_tx_word = (bypass_tx_word + 1) % WORDS;
+    first = 1;
+    word_error = 0;
+    word_idle = 0;
+    for (int j = 0; j < LANES && bypass_tx_word >= 0; j++) begin
+      int     slot;
+      block_t block;
+      slot = 4 * bypass_tx_word + j;
+      block = tx2_data[66*j +: 66];
+      if (!bypass_slot(slot))
+        continue;
+      if (first && !bypass_last_eop)
+        bypass_inside[bypass_tx_word]++;
+      first = 0;
+      if (is_error(block)) begin
+        if (bypass_last_eop && !word_error)
+          bench_error($sformatf("%s: error block sent at a boundary (client %0d, tx2 slot %0d)",
+                                test_name, BYPASS_CLIENT, slot));
+        word_error = 1;
+      end
+      else if (is_idle(block)) begin
+        if (!bypass_last_eop)
+          bench_error($sformatf("%s: generated idle sent inside a packet (client %0d, tx2 slot %0d)",
+                                test_name, BYPASS_CLIENT, slot));
+        else if (!word_idle)
+          bypass_idles[bypass_tx_word]++;
+        word_idle = 1;
+      end
+      bypass_last_eop = is_end_of_packet(block);
+    end
+  end
+end
+
+// Valid-low words on port 1 hold the write position back by a word each, so
+// with the low mark at 30 the client keeps sending generated idles at its
+// boundaries and keeps deciding inside its short packets
+task automatic test_boundary_bypass();
+  map_plan plan;
+  int      underruns;
+  int      overflows;
+  bit      held;
+  plan = new();
+
+  watchdog_ns = 8000;
+  plan.add(BYPASS_CLIENT, 1, '{1, 6, 11, 16, 19}, 2, '{4, 5, 16, 17, 18});
+  sources[BYPASS_CLIENT].set_packets(0, 2, 1, 9);
+  sources[BYPASS_CLIENT].ordered_set_percent = 100;
+  bring_up(plan);
+  bypass_watch = 1;
+  wait_calendars(10);
+
+  set_marks(30, 50);
+  wait_calendars(10);
+  foreach (bypass_idles[w]) begin
+    bypass_idles[w] = 0;
+    bypass_inside[w] = 0;
+  end
+  valid_low_percent[1] = 10;
+  wait_calendars(200);
+  valid_low_percent[1] = 0;
+  set_marks(8, 28);
+  wait_calendars(6);
+  bypass_watch = 0;
+
+  bench_note($sformatf("%s: generated idles of client %0d, %0d in word 1 (6 cycles after its previous service), %0d in word 4 (9 cycles)",
+                       test_name, BYPASS_CLIENT, bypass_idles[BYPASS_WORD], bypass_idles[4]));
+  bench_note($sformatf("%s: services opened inside a packet, %0d in word 1, %0d in word 4",
+                       test_name, bypass_inside[BYPASS_WORD], bypass_inside[4]));
+  if (bypass_idles[BYPASS_WORD] < BYPASS_IDLES_MIN)
+    bench_error($sformatf("%s: client %0d sent %0d generated idles in word 1, expected at least %0d",
+                          test_name, BYPASS_CLIENT, bypass_idles[BYPASS_WORD], BYPASS_IDLES_MIN));
+  expect_reg(REG_REALIGNS + 16'd1, 32'hFFFF, 0, "realignments of port 1 under valid-low words");
+  read_client(BYPASS_CLIENT, underruns, overflows, held);
+  if (underruns != 0 || overflows != 0)
+    bench_error($sformatf("%s: client %0d counted %0d underruns and %0d overflows",
+                          test_name, BYPASS_CLIENT, underruns, overflows));
+  expect_traffic(BYPASS_CLIENT, 600, test_name);
+endtask
+
+// ============================================================================
+// State at time zero
+// ============================================================================
+
+function automatic void clear_boundary_state();
+  bypass_watch = 1'b0;
+  bypass_tx_word = -1;
+  bypass_last_eop = 1'b1;
+  foreach (bypass_idles[w]) begin
+    bypass_idles[w] = 0;
+    bypass_inside[w] = 0;
+  end
+endfunction
diff --git a/tb/tests_control.svh b/tb/tests_control.svh
index bdf8781..519bb29 100644
--- a/tb/tests_control.svh
+++ b/tb/tests_control.svh
@@ -1466,6 +1466,32 @@ endtask
 // Dispatch
 // ============================================================================
 
+// State of the control runs at time zero
+function automatic void clear_control_state();
+  expect_control = 'x;
+  expect_marks = 'x;
+  expect_ingress_bank = 'x;
+  expect_connection_bank = 'x;
+  foreach (expect_ingress[bank, port, slot]) begin
+    expect_ingress[bank][port][slot] = 'x;
+    expect_connection[bank][port][slot] = 'x;
+    touched_ingress[bank][port][slot] = 0;
+    touched_connection[bank][port][slot] = 0;
+  end
+  check_sample_slots = 1'b1;
+  map_entry_count = 120;
+  foreach (sparse_run[port])
+    sparse_run[port] = 1'b0;
+  tx_reset_check = 1'b0;
+  tx_words_after_reset = 10;
+  foreach (order_delays[i])
+    order_delays[i] = 3 * i;
+  order_rounds = 3;
+  order_polls = 60;
+  order_retries = 40;
+  ring_chatter_run = 1'b0;
+endfunction
+
 task automatic run_control_test(input string name, output bit found);
   found = 1'b1;
   tx_reset_check = 1'b1;
diff --git a/tb/tests_drop.svh b/tb/tests_drop.svh
index 8db682a..91aed98 100644
--- a/tb/tests_drop.svh
+++ b/tb/tests_drop.svh
@@ -667,3 +667,27 @@ task automatic test_core_drop();
   if (pending_status_reads == 0)
     bench_error("no NODE_STATUS read while reset pending held the node busy");
 endtask
+
+// ============================================================================
+// State at time zero
+// ============================================================================
+
+function automatic void clear_drop_state();
+  order_random = new(3304);
+  order_cases = 0;
+  foreach (order_busy[kind]) begin
+    order_busy[kind] = 0;
+    order_performed[kind] = 0;
+    order_late_performed[kind] = 0;
+  end
+  order_gap_dropped = 0;
+  order_gap_performed = 0;
+  order_first_after_reset = 0;
+  order_unseen_pulses = 0;
+  order_held_off = 0;
+  order_reopen_latest_ns = 0;
+  order_header = '0;
+  order_header_time = 0;
+  tx_rises.delete();
+  tx_rises_kept = 1'b0;
+endfunction
diff --git a/tb/tests_swap.svh b/tb/tests_swap.svh
new file mode 100644
index 0000000..a96d038
--- /dev/null
+++ b/tb/tests_swap.svh
@@ -0,0 +1,654 @@
+// ----------------------------------------------------------------------------
+// tests_swap.svh : slot moves and swaps behind an unaligned port
+// ----------------------------------------------------------------------------
+
+// ============================================================================
+// Swap bounds
+// ============================================================================
+
+// Derivation of 22 core cycles at 32 clients, with its start and commit
+localparam int  SWAP_DERIVE_CYCLES  = 25;
+
+// Derivation, an armed swap's boundary and the port's own boundary
+localparam int  SWAP_CLEAR_CYCLES   = SWAP_DERIVE_CYCLES + 2 * CALENDAR_CYCLES;
+
+// Each swap of one write is derived and committed at its own boundary
+localparam int  SWAP_EACH_CYCLES    = SWAP_DERIVE_CYCLES + CALENDAR_CYCLES;
+
+// A SWAP read crosses the same handshake as the request, so the two sample
+// the map state at most a synchronizer cycle and two register cycles apart
+localparam int  SWAP_SAMPLE_SLACK   = 3;
+
+// The node's pending copies add the request's crossing into the core (two
+// ring and five core cycles), the state's crossing back (three ring cycles)
+// and one NODE_STATUS poll (four ring cycles)
+localparam real NODE_SWAP_CROSSING_NS = 9 * 5.0 + 5 * 0.853333;
+
+// An unaligned port writes nothing until a word with rxN_cal, which becomes
+// word 0, so its own ingress swap is taken to commit at once
+localparam bit  UNALIGNED_SWAP_AT_ONCE = 1'b1;
+
+// A slot move's SWAP write starts on the ring cycle that begins 4.4 to 5.0 ns
+// after a word 0 is sent on rx0, so its data word enters the node 11.9 to
+// 12.5 ns after that word 0. The swap is derived 33.0 to 33.8 ns after the
+// data word and commits at the first calendar start that the writer sees
+// from then on, which is about 11 ns after its word 0 is sent. Word 0 of the
+// committing calendar is therefore sent 25.9 to 26.5 ns after the data word.
+// The sources and the model change bank at the second calendar begun from
+// 16 ns, the one after the commit. That holds for a commit up to 9 ns
+// earlier. A commit more than 3 ns later moves the change into the committing
+// calendar, where the model's re-centre begins before the commit and can
+// reject an old block that the client sends in between.
+localparam real MOVE_RING_LEAD_NS   = 4.4;
+localparam real SLOT_MOVE_FLIP_NS   = 16.0;
+
+// ============================================================================
+// SWAP accesses seen at the node
+// ============================================================================
+
+logic [33:0] swap_watch_header = '0;
+realtime     swap_write_entered = 0;
+realtime     swap_read_entered = 0;
+bit          flip_on_ingress_swap = 1'b0;
+
+always @(posedge ring_clk) begin
+  if (test_mode !== 1'b1 && ring_in_valid === 1'b1) begin
+    if (!ring_in_sop && node_request(swap_watch_header) && swap_watch_header[15:0] == REG_SWAP) begin
+      if (!swap_watch_header[23])
+        swap_read_entered = $realtime;
+      else begin
+        swap_write_entered = $realtime;
+        if (flip_on_ingress_swap && ring_in_data[0]) begin
+          ingress_flip_after[0] = $realtime + SLOT_MOVE_FLIP_NS;
+          ingress_flip_armed[0] = 1;
+          ingress_flip_last_old[0] = 0;
+        end
+      end
+    end
+    swap_watch_header = {ring_in_valid, ring_in_sop, ring_in_data};
+  end
+end
+
+// SWAP read with the time at which its data word reached the node
+task automatic swap_read(output logic [6:0] pending, output realtime sampled);
+  logic [31:0] data;
+  reg_read(REG_SWAP, data);
+  pending = data[6:0];
+  sampled = swap_read_entered;
+endtask
+
+function automatic int cycles_between(realtime earlier, realtime later);
+  return int'((later - earlier) / core_period_ns);
+endfunction
+
+// One pending bit against its bound, reported once
+function automatic void judge_swap_bit(int index, logic [6:0] pending, realtime requested,
+                                       realtime sampled, int bound, inout bit reported);
+  int cycles;
+  cycles = cycles_between(requested, sampled);
+  if (pending[index] && !reported && cycles > bound + SWAP_SAMPLE_SLACK) begin
+    bench_error($sformatf("%s: SWAP[%0d] still pending after %0d cycles (bound %0d)",
+                          test_name, index, cycles, bound));
+    reported = 1;
+  end
+endfunction
+
+// Requests swaps and polls SWAP until they have landed, each read judged
+// against the bound
+task automatic timed_swap(logic [6:0] request, int bound);
+  logic [6:0] pending;
+  realtime    requested;
+  realtime    sampled;
+  bit         reported;
+  int         polls;
+
+  reg_write(REG_SWAP, {25'h0, request});
+  requested = swap_write_entered;
+  reported = 0;
+  polls = 0;
+  do begin
+    swap_read(pending, sampled);
+    if ((pending & request) != 0 && !reported
+        && cycles_between(requested, sampled) > bound + SWAP_SAMPLE_SLACK) begin
+      bench_error($sformatf("%s: SWAP %h still pending after %0d cycles (bound %0d)",
+                            test_name, pending & request, cycles_between(requested, sampled), bound));
+      reported = 1;
+    end
+    polls++;
+  end while ((pending & request) != 0 && polls < 40);
+endtask
+
+// Requests swaps and polls the node's pending copies until they clear
+task automatic landed_swap(logic [6:0] request, int bound);
+  logic [31:0] state;
+  logic [5:0]  requested;
+  realtime     limit;
+  int          polls;
+
+  requested = {request[6:4], request[2:0]};
+  reg_write(REG_SWAP, {25'h0, request});
+  limit = swap_write_entered + bound * core_period_ns + NODE_SWAP_CROSSING_NS;
+  polls = 0;
+  do begin
+    ring.idle(2);
+    node_status(state);
+    polls++;
+  end while ((state[7:2] & requested) != 0 && polls < 40);
+  if ((state[7:2] & requested) != 0 || $realtime > limit)
+    bench_error($sformatf("%s: swap %h seen landed %0.1f ns after its request (bound %0d cycles)",
+                          test_name, request, $realtime - swap_write_entered, bound));
+endtask
+
+// ============================================================================
+// Test: slot_move
+// ============================================================================
+
+// Client c owns ingress and egress slots 5(c-1) to 5(c-1)+3 of port 0. A swap
+// moves one of its ingress slots to the free slot of its group of five.
+int      move_owner [SLOTS];
+int      move_count;
+int      move_inside;
+int      move_boundary;
+bit      move_watch = 1'b0;
+bit      move_last_eop [MAX_CLIENTS];
+bit      move_last_tagged_eop [MAX_CLIENTS];
+bit      move_awaiting [MAX_CLIENTS];
+int      move_tx_word = -1;
+realtime move_requested = 0;
+
+// Client 3 sends ordered sets only in the first phase, one serial a slot, so
+// the rank of its head shows on tx0 as the serial of its last block
+int unsigned move_last_serial = 0;
+bit          move_rank_wanted = 1'b0;
+int          move_head_rank = -1;
+
+function automatic int egress_client(int slot);
+  if (slot % 5 == 4)
+    return -1;
+  return slot / 5 + 1;
+endfunction
+
+function automatic int unsigned block_serial(block_t block);
+  if (block[65:64] == 2'b01)
+    return block[31:16];
+  return block[47:32];
+endfunction
+
+// A client's substitutes follow the block it sent before them: the error
+// block inside a packet, the generated idle at a boundary. Sources put no
+// idle inside a packet and the free slots are never sent, so every idle that
+// follows a data block is generated.
+always @(negedge tx_clk0) begin
+  if (!move_watch || tx0_valid !== 1'b1 || core_reset_near)
+    move_tx_word = -1;
+  else begin
+    bit word_error [MAX_CLIENTS];
+    if (tx0_cal === 1'b1)
+      move_tx_word = 0;
+    else if (move_tx_word >= 0)
+      move_tx_word = (move_tx_word + 1) % WORDS;
+    foreach (word_error[c])
+      word_error[c] = 0;
+    for (int j = 0; j < LANES && move_tx_word >= 0; j++) begin
+      int     slot;
+      int     client;
+      block_t block;
+      slot = 4 * move_tx_word + j;
+      client = egress_client(slot);
+      block = tx0_data[66*j +: 66];
+      if (client < 0)
+        continue;
+      if (client == 3 && move_rank_wanted && (is_error(block) || is_idle(block))) begin
+        move_head_rank = int'(move_last_serial % 4);
+        move_rank_wanted = 0;
+      end
+      if (is_error(block)) begin
+        if (move_last_eop[client] && !word_error[client])
+          bench_error($sformatf("%s: error block sent at a boundary (client %0d, tx0 slot %0d)",
+                                test_name, client, slot));
+        word_error[client] = 1;
+      end
+      else if (is_idle(block) && !move_last_eop[client])
+        bench_error($sformatf("%s: generated idle sent inside a packet (client %0d, tx0 slot %0d)",
+                              test_name, client, slot));
+      move_last_eop[client] = is_end_of_packet(block);
+
+      // First block sent from the new slot list
+      if (tag_client(block) == client) begin
+        if (move_awaiting[client] && 16'(block_serial(block)) >= 16'(ingress_flip_serial[client])) begin
+          move_awaiting[client] = 0;
+          if (move_last_tagged_eop[client])
+            move_boundary++;
+          else
+            move_inside++;
+        end
+        move_last_tagged_eop[client] = is_end_of_packet(block);
+        if (client == 3)
+          move_last_serial = block_serial(block);
+      end
+    end
+  end
+end
+
+function automatic void move_plan(map_plan plan);
+  plan.clear();
+  for (int s = 0; s < SLOTS; s++) begin
+    plan.ingress[0][s] = move_owner[s];
+    plan.connection[0][s] = egress_client(s);
+  end
+endfunction
+
+// Moves one ingress slot of a client to the free slot of its group, programs
+// the inactive bank and requests the swap a number of calendars after the
+// last one. The sources and the model take the new bank at a calendar that
+// the re-centre never sends.
+task automatic slot_move(int client, int from_slot, int calendars);
+  map_plan plan;
+  int      free_slot;
+  int      base;
+
+  base = 5 * (client - 1);
+  free_slot = -1;
+  for (int s = base; s < base + 5; s++)
+    if (move_owner[s] < 0)
+      free_slot = s;
+  if (move_owner[from_slot] != client || free_slot < 0) begin
+    bench_error($sformatf("%s: no move of client %0d from slot %0d", test_name, client, from_slot));
+    return;
+  end
+  move_owner[from_slot] = -1;
+  move_owner[free_slot] = client;
+  plan = new();
+  move_plan(plan);
+  program_bank(plan, 1 - model.ingress_bank[0], 1, 0);
+  while ($realtime < move_requested + calendars * WORDS * 3 * core_period_ns)
+    @(posedge core_clk);
+
+  for (int c = 1; c <= 4; c++)
+    if (move_awaiting[c])
+      bench_error($sformatf("%s: client %0d sent nothing from its new slots", test_name, c));
+  move_awaiting[client] = 1;
+  move_rank_wanted = client == 3;
+  move_head_rank = -1;
+  ring_settle("slot move");
+  wait_move_phase();
+  flip_on_ingress_swap = 1;
+  landed_swap(7'h01, SWAP_CLEAR_CYCLES);
+  move_requested = swap_write_entered;
+  flip_on_ingress_swap = 0;
+  while (ingress_flip_armed[0])
+    @(posedge core_clk);
+  move_count++;
+endtask
+
+// Waits for a word 0 on rx0 that the next fall of ring_clk follows by
+// MOVE_RING_LEAD_NS to 0.6 ns more. The ring clock falls every 5 ns from the
+// start of the test. No process of its own keeps the time of the fall, since
+// another static process would reseed the random numbers of the runs that
+// come after it.
+task automatic wait_move_phase();
+  realtime lead;
+  do begin
+    @(posedge rx_clk0);
+    #0.001;
+    lead = part_start + 5.0 * $ceil(($realtime - part_start) / 5.0) - $realtime;
+  end while (rx0_cal !== 1'b1 || lead < MOVE_RING_LEAD_NS || lead >= MOVE_RING_LEAD_NS + 0.6);
+endtask
+
+// Raises the low mark one step at a time until the client has sent the
+// given number of generated idles, then restores the marks
+task automatic step_client_head(int client, int steps);
+  int generated;
+  generated = model.streams[client].sent_generated;
+  for (int low = 18; low < 80 && model.streams[client].sent_generated - generated < steps; low++) begin
+    set_marks(low, 90);
+    wait_calendars(2);
+  end
+  set_marks(8, 28);
+  wait_calendars(2);
+  if (model.streams[client].sent_generated - generated != steps)
+    bench_error($sformatf("%s: client %0d sent %0d generated idles below the raised low mark, expected %0d",
+                          test_name, client, model.streams[client].sent_generated - generated, steps));
+endtask
+
+task automatic random_moves(int count, bench_random random);
+  repeat (count) begin
+    int client;
+    int slots[$];
+    client = random.range(1, 4);
+    for (int s = 5 * (client - 1); s < 5 * client; s++)
+      if (move_owner[s] == client)
+        slots.push_back(s);
+    slot_move(client, slots[random.range(0, slots.size() - 1)], random.range(6, 12));
+  end
+endtask
+
+task automatic test_slot_move();
+  map_plan     plan;
+  bench_random random;
+  logic [31:0] id;
+  plan = new();
+  random = new(6151);
+
+  watchdog_ns = 24000;
+  for (int s = 0; s < SLOTS; s++)
+    move_owner[s] = egress_client(s);
+  foreach (move_last_eop[c]) begin
+    move_last_eop[c] = 1;
+    move_last_tagged_eop[c] = 1;
+    move_awaiting[c] = 0;
+  end
+  move_count = 0;
+  move_inside = 0;
+  move_boundary = 0;
+
+  // Idles and ordered sets only, data blocks in the free slots
+  for (int c = 1; c <= 4; c++) begin
+    sources[c].set_packets(1000000, 1000000, 1, 1);
+    sources[c].gap_left = 1000000;
+    sources[c].ordered_set_percent = c == 3 ? 100 : 50;
+  end
+  apply_reset_all();
+  reg_read(REG_ID, id);
+  if (id !== 32'h5058_4304)
+    bench_error($sformatf("ID reads %h", id));
+  move_plan(plan);
+  program_bank(plan, 1, 1, 1);
+  swap_maps(3'b001, 3'b001);
+  program_bank(plan, 0, 1, 0);
+  reg_write(REG_CONTROL, 32'h1);
+  wait_core(30);
+  model.resync_all($realtime);
+  traffic_on[0] = 1;
+  wait_calendars(4);
+  move_watch = 1;
+  wait_calendars(26);
+
+  // Client 3 to {10, 11, 13, 14} and back to {10, 11, 12, 13}, then random.
+  // Both moves start at the same phase of every clock, and between them
+  // generated idles below a raised low mark hold client 3 back by one more
+  // rank in each round, until the second re-centre finds its head at rank 3,
+  // with rank 2 on slot 13 before and on slot 12 after the swap.
+  for (int round = 1; round <= 4 && move_head_rank != 3; round++) begin
+    slot_move(3, 12, 8);
+    step_client_head(3, round);
+    slot_move(3, 14, 8);
+    bench_note($sformatf("%s: client 3 re-centred from {10, 11, 13, 14} to {10, 11, 12, 13} at head rank %0d",
+                         test_name, move_head_rank));
+  end
+  if (move_head_rank != 3)
+    bench_error($sformatf("%s: client 3 never re-centred at head rank 3", test_name));
+  random_moves(10, random);
+  wait_calendars(8);
+  bench_note($sformatf("%s: %0d moves of idles and ordered sets, %0d re-centres inside a packet, %0d at a boundary",
+                       test_name, move_count, move_inside, move_boundary));
+  if (move_inside != 0)
+    bench_error($sformatf("%s: %0d re-centres inside a packet with no packet sent", test_name, move_inside));
+
+  // Packets, with free slots holding data blocks or ordered sets
+  move_count = 0;
+  move_inside = 0;
+  move_boundary = 0;
+  filler_eop_percent[0] = 50;
+  for (int c = 1; c <= 4; c++) begin
+    sources[c].set_packets(0, 2, 2, 10);
+    sources[c].gap_left = 0;
+    sources[c].ordered_set_percent = 5;
+  end
+  wait_calendars(10);
+  random_moves(24, random);
+  wait_calendars(8);
+  bench_note($sformatf("%s: %0d moves with packets, %0d re-centres inside a packet, %0d at a boundary",
+                       test_name, move_count, move_inside, move_boundary));
+  if (move_inside == 0 || move_boundary == 0)
+    bench_error($sformatf("%s: packet phase re-centred %0d clients inside a packet and %0d at a boundary",
+                          test_name, move_inside, move_boundary));
+  for (int c = 1; c <= 4; c++)
+    expect_traffic(c, 200, test_name);
+  move_watch = 0;
+endtask
+
+// ============================================================================
+// Test: swap_unaligned
+// ============================================================================
+
+// Port 0 takes valid words without rx0_cal. Client 1 runs from port 1 slot 0
+// to port 2, whose connection swap must not wait for port 0's ingress swap.
+bit      unaligned_watch = 1'b0;
+int      unaligned_moved_blocks = 0;
+int      unaligned_tx_word = -1;
+
+// Client 1 held with no egress lane: the end of packet of the last block
+// that it sent on tx2 slot 0, and the error blocks of its release on slot 7.
+// Idles are passed over on slot 0, since the slot sends them once unmapped.
+bit      release_watch = 1'b0;
+bit      release_last_eop = 1'b1;
+int      release_errors = 0;
+
+always @(negedge tx_clk2) begin
+  if ((!unaligned_watch && !release_watch) || tx2_valid !== 1'b1 || core_reset_near)
+    unaligned_tx_word = -1;
+  else begin
+    if (tx2_cal === 1'b1)
+      unaligned_tx_word = 0;
+    else if (unaligned_tx_word >= 0)
+      unaligned_tx_word = (unaligned_tx_word + 1) % WORDS;
+    for (int j = 0; j < LANES && unaligned_tx_word >= 0; j++) begin
+      int     slot;
+      block_t block;
+      slot = 4 * unaligned_tx_word + j;
+      block = tx2_data[66*j +: 66];
+      if (release_watch) begin
+        if (slot == 0 && !is_idle(block))
+          release_last_eop = is_end_of_packet(block);
+        if (slot == 7 && is_error(block))
+          release_errors++;
+      end
+      else if (tag_client(block) == 1 && slot != 7)
+        bench_error($sformatf("%s: client 1 sent on tx2 slot %0d after its connection swap",
+                              test_name, slot));
+      else if (tag_client(block) == 1)
+        unaligned_moved_blocks++;
+    end
+  end
+end
+
+task automatic test_swap_unaligned();
+  map_plan     plan;
+  logic [31:0] id;
+  logic [6:0]  pending;
+  realtime     ingress_requested;
+  realtime     connection_requested;
+  realtime     aligned_requested;
+  realtime     sampled;
+  bit          ingress_reported;
+  bit          connection_reported;
+  bit          ingress_open;
+  bit          connection_open;
+  int          polls;
+  int          underruns;
+  int          overflows;
+  bit          held;
+  plan = new();
+
+  watchdog_ns = 12000;
+
+  // Client 1 connected both ways, client 2 held until port 0 takes it
+  apply_reset_all();
+  reg_read(REG_ID, id);
+  if (id !== 32'h5058_4304)
+    bench_error($sformatf("ID reads %h", id));
+  plan.add(1, 1, '{0}, 2, '{0});
+  plan.connection[0][4] = 2;
+  plan.connection[0][5] = 2;
+  program_bank(plan, 1, 1, 1);
+  open_windows(3'b111, 3'b111, 1);
+  timed_swap(7'h77, 6 * SWAP_EACH_CYCLES);
+  open_windows(3'b111, 3'b111, 0);
+  expect_banks();
+  reg_write(REG_CONTROL, 32'h7);
+  wait_core(30);
+  model.resync_all($realtime);
+  cal_off[0] = 1;
+  traffic_on[0] = 1;
+  traffic_on[1] = 1;
+
+  // Client 2 on port 0 slots 4 and 5, client 1 to port 2 slot 7
+  plan.ingress[0][4] = 2;
+  plan.ingress[0][5] = 2;
+  plan.connection[2][0] = -1;
+  plan.connection[2][7] = 1;
+  program_bank(plan, 0, 1, 1);
+  wait_calendars(10);
+  expect_reg(REG_STATUS, 32'h0000_0007, 32'h0000_0002, "port 0 unaligned");
+
+  open_windows(3'b001, 3'b000, 1);
+  ingress_open = 1;
+  reg_write(REG_SWAP, 32'h001);
+  ingress_requested = swap_write_entered;
+  wait_calendars(2);
+  open_windows(3'b000, 3'b100, 1);
+  connection_open = 1;
+  reg_write(REG_SWAP, 32'h040);
+  connection_requested = swap_write_entered;
+
+  // SWAP read every two calendars while port 0 stays unaligned
+  ingress_reported = 0;
+  connection_reported = 0;
+  for (polls = 0; polls < 12 && (ingress_open || connection_open); polls++) begin
+    swap_read(pending, sampled);
+    if (UNALIGNED_SWAP_AT_ONCE)
+      judge_swap_bit(0, pending, ingress_requested, sampled, SWAP_CLEAR_CYCLES, ingress_reported);
+    else if (!pending[0] && ingress_open && !ingress_reported) begin
+      bench_error($sformatf("%s: SWAP[0] cleared while port 0 is unaligned", test_name));
+      ingress_reported = 1;
+    end
+    judge_swap_bit(6, pending, connection_requested, sampled, SWAP_CLEAR_CYCLES, connection_reported);
+    if (!pending[0] && ingress_open) begin
+      open_windows(3'b001, 3'b000, 0);
+      ingress_open = 0;
+    end
+    if (!pending[6] && connection_open) begin
+      open_windows(3'b000, 3'b100, 0);
+      connection_open = 0;
+      model.streams[1].start_resync(0);
+      unaligned_watch = 1;
+    end
+    wait_calendars(2);
+  end
+  expect_reg(REG_STATUS, 32'h0000_0007, 32'h0000_0002, "port 0 still unaligned");
+
+  // Port 0 sends rx0_cal again and aligns
+  cal_off[0] = 0;
+  aligned_requested = $realtime;
+  ingress_reported = 0;
+  for (polls = 0; polls < 20 && (ingress_open || connection_open); polls++) begin
+    swap_read(pending, sampled);
+    if (!UNALIGNED_SWAP_AT_ONCE)
+      judge_swap_bit(0, pending, aligned_requested, sampled, 2 * CALENDAR_CYCLES, ingress_reported);
+    if (!pending[0] && ingress_open) begin
+      open_windows(3'b001, 3'b000, 0);
+      ingress_open = 0;
+    end
+    if (!pending[6] && connection_open) begin
+      open_windows(3'b000, 3'b100, 0);
+      connection_open = 0;
+      model.streams[1].start_resync(0);
+      unaligned_watch = 1;
+    end
+  end
+  if (ingress_open || connection_open)
+    bench_error($sformatf("%s: swaps still pending after port 0 aligned (SWAP %h)", test_name, pending));
+  model.streams[2].start_resync($realtime);
+  wait_calendars(12);
+  expect_banks();
+  expect_traffic(2, 8, test_name);
+  if (unaligned_moved_blocks < 4)
+    bench_error($sformatf("%s: client 1 sent %0d blocks on tx2 slot 7 after its connection swap",
+                          test_name, unaligned_moved_blocks));
+
+  // A swap with every port aligned or down lands within the same bound.
+  // Client 1 turns to long packets for the hold that follows.
+  unaligned_watch = 0;
+  sources[1].set_packets(0, 1, 1000, 1200);
+  plan.connection[2][7] = -1;
+  plan.connection[2][0] = 1;
+  program_bank(plan, 1, 0, 1);
+  open_windows(3'b000, 3'b100, 1);
+  timed_swap(7'h40, SWAP_CLEAR_CYCLES);
+  open_windows(3'b000, 3'b100, 0);
+  model.streams[1].start_resync(0);
+  wait_calendars(10);
+  expect_banks();
+  expect_traffic(1, 20, test_name);
+
+  // Client 1 loses its egress slot inside a long packet and is held with no
+  // egress lane, so it sends nothing. Its re-centre at the release on slot 7
+  // follows the last block that it sent, a data block: one error block and
+  // one underrun.
+  while (!sources[1].in_packet || sources[1].data_left < 900)
+    wait_core(15);
+  wait_calendars(4);
+  release_last_eop = 1;
+  release_errors = 0;
+  release_watch = 1;
+  plan.connection[2][0] = -1;
+  program_bank(plan, 1 - model.connection_bank[2], 0, 1);
+  open_windows(3'b000, 3'b100, 1);
+  timed_swap(7'h40, SWAP_CLEAR_CYCLES);
+  open_windows(3'b000, 3'b100, 0);
+  read_client(1, underruns, overflows, held);
+  if (!held)
+    bench_error($sformatf("%s: client 1 not held with no egress slot", test_name));
+  clear_client(1);
+
+  plan.connection[2][7] = 1;
+  program_bank(plan, 1 - model.connection_bank[2], 0, 1);
+  open_windows(3'b000, 3'b100, 1);
+  timed_swap(7'h40, SWAP_CLEAR_CYCLES);
+  open_windows(3'b000, 3'b100, 0);
+  model.streams[1].start_resync(0);
+  wait_calendars(4);
+  release_watch = 0;
+  read_client(1, underruns, overflows, held);
+  bench_note($sformatf("%s: client 1 released %s a packet, %0d error blocks on tx2 slot 7, %0d underruns",
+                       test_name, release_last_eop ? "outside" : "inside", release_errors, underruns));
+  if (release_last_eop || release_errors != 1 || underruns != 1 || held)
+    bench_error($sformatf("%s: release after a hold inside a packet sent %0d error blocks and counted %0d underruns, expected 1 and 1",
+                          test_name, release_errors, underruns));
+  expect_banks();
+  expect_traffic(1, 30, test_name);
+endtask
+
+// ============================================================================
+// State at time zero
+// ============================================================================
+
+function automatic void clear_swap_state();
+  swap_watch_header = '0;
+  swap_write_entered = 0;
+  swap_read_entered = 0;
+  flip_on_ingress_swap = 1'b0;
+  foreach (move_owner[slot])
+    move_owner[slot] = 0;
+  move_count = 0;
+  move_inside = 0;
+  move_boundary = 0;
+  move_watch = 1'b0;
+  foreach (move_last_eop[c]) begin
+    move_last_eop[c] = 0;
+    move_last_tagged_eop[c] = 0;
+    move_awaiting[c] = 0;
+  end
+  move_tx_word = -1;
+  move_requested = 0;
+  move_last_serial = 0;
+  move_rank_wanted = 1'b0;
+  move_head_rank = -1;
+  unaligned_watch = 1'b0;
+  unaligned_moved_blocks = 0;
+  unaligned_tx_word = -1;
+  release_watch = 1'b0;
+  release_last_eop = 1'b1;
+  release_errors = 0;
+endfunction
