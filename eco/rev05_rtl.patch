diff --git a/rtl/client_context.sv b/rtl/client_context.sv
index 17a6080..03c5d53 100644
--- a/rtl/client_context.sv
+++ b/rtl/client_context.sv
@@ -13,7 +13,7 @@ module client_context #(
   input  logic [3:0][5:0]                   read_client,
   output logic [3:0][8:0]                   read_head,
   output logic [3:0]                        read_waiting,
-  output logic [3:0]                        read_last_generated,
+  output logic [3:0]                        read_boundary,
   output logic [3:0]                        read_pending,
 
   // Write-back, one per lane
@@ -22,11 +22,15 @@ module client_context #(
   input  logic [3:0][5:0]                   write_client,
   input  logic [3:0][8:0]                   write_head,
   input  logic [3:0]                        write_waiting,
-  input  logic [3:0]                        write_last_generated,
   input  logic [3:0]                        write_clear_pending,
   input  logic [3:0][2:0]                   underrun_lanes,
   input  logic [3:0]                        overflow,
 
+  // Packet boundary of the blocks sent, one per lane
+  input  logic [3:0]                        sent_select,
+  input  logic [3:0][5:0]                   sent_client,
+  input  logic [3:0]                        sent_boundary,
+
   // Re-centre requests
   input  logic [NUM_CLIENTS-1:0]            recentre_event,
 
@@ -41,7 +45,7 @@ module client_context #(
 
   logic [NUM_CLIENTS-1:0][8:0] head;
   logic [NUM_CLIENTS-1:0]      waiting;
-  logic [NUM_CLIENTS-1:0]      last_generated;
+  logic [NUM_CLIENTS-1:0]      boundary;
   logic [NUM_CLIENTS-1:0]      pending;
   logic [NUM_CLIENTS-1:0][7:0] underrun_count;
   logic [NUM_CLIENTS-1:0][7:0] overflow_count;
@@ -70,7 +74,7 @@ module client_context #(
       index                  = read_client[k][INDEX_BITS-1:0];
       read_head[k]           = head[index];
       read_waiting[k]        = waiting[index];
-      read_last_generated[k] = last_generated[index];
+      read_boundary[k]       = boundary[index];
       read_pending[k]        = pending[index];
     end
   end
@@ -83,6 +87,7 @@ module client_context #(
     logic [3:0] lane_match;
     logic       selected;
     logic       written;
+    logic       sent;
     logic       cleared;
     logic [2:0] underrun_step;
     logic       overflow_step;
@@ -91,12 +96,12 @@ module client_context #(
     logic       gated_clk;
     logic [8:0] next_head;
     logic       next_waiting;
-    logic       next_last_generated;
+    logic       next_boundary;
     logic [8:0] underrun_sum;
     logic [7:0] overflow_base;
     logic [8:0] head_q;
     logic       waiting_q;
-    logic       last_generated_q;
+    logic       boundary_q;
     logic       pending_q;
     logic [7:0] underrun_q;
     logic [7:0] overflow_q;
@@ -111,10 +116,11 @@ module client_context #(
     always_comb begin
       selected            = 1'b0;
       written             = 1'b0;
+      sent                = 1'b0;
       cleared             = 1'b0;
       next_head           = '0;
       next_waiting        = 1'b0;
-      next_last_generated = 1'b0;
+      next_boundary       = 1'b0;
       underrun_step       = 3'd0;
       overflow_step       = 1'b0;
       for (int k = 0; k < 4; k++) begin
@@ -126,7 +132,10 @@ module client_context #(
           cleared             = write_clear_pending[k];
           next_head           = write_head[k];
           next_waiting        = write_waiting[k];
-          next_last_generated = write_last_generated[k];
+        end
+        if (sent_select[k] && sent_client[k] == 6'(c)) begin
+          sent                = 1'b1;
+          next_boundary       = sent_boundary[k];
         end
         if (lane_match[k]) begin
           underrun_step = underrun_step | underrun_lanes[k];
@@ -139,7 +148,7 @@ module client_context #(
 
     // The clock opens for any service of the client, decided or not, to keep
     // the late write decision off the clock gate enable.
-    assign update        = ~rst_n | selected | recentre_event[c] | counter_reset;
+    assign update        = ~rst_n | selected | sent | recentre_event[c] | counter_reset;
 
     // A clear and a count in the same cycle leave that cycle's count
     assign underrun_sum  = (counter_reset ? 9'd0 : {1'b0, underrun_q}) + {6'd0, underrun_step};
@@ -158,7 +167,7 @@ module client_context #(
       if (!rst_n) begin
         head_q           <= '0;
         waiting_q        <= 1'b1;
-        last_generated_q <= 1'b1;
+        boundary_q       <= 1'b1;
         pending_q        <= 1'b1;
         underrun_q       <= '0;
         overflow_q       <= '0;
@@ -166,7 +175,9 @@ module client_context #(
         if (written) begin
           head_q           <= next_head;
           waiting_q        <= next_waiting;
-          last_generated_q <= next_last_generated;
+        end
+        if (sent) begin
+          boundary_q       <= next_boundary;
         end
         pending_q  <= (pending_q & ~(written & cleared)) | recentre_event[c];
         underrun_q <= underrun_sum[8] ? 8'hFF : underrun_sum[7:0];
@@ -180,7 +191,7 @@ module client_context #(
 
     assign head[c]           = head_q;
     assign waiting[c]        = waiting_q;
-    assign last_generated[c] = last_generated_q;
+    assign boundary[c]       = boundary_q;
     assign pending[c]        = pending_q;
     assign underrun_count[c] = underrun_q;
     assign overflow_count[c] = overflow_q;
diff --git a/rtl/egress_lane.sv b/rtl/egress_lane.sv
index 5a3a9df..8e740e3 100644
--- a/rtl/egress_lane.sv
+++ b/rtl/egress_lane.sv
@@ -11,6 +11,7 @@ module egress_lane
   input  logic [1:0]                        lane_kind,
   input  logic [66:0]                       read_block,
   output logic [65:0]                       lane_block,
+  output logic                              lane_end,
   output logic                              parity_error
 );
 
@@ -21,6 +22,7 @@ module egress_lane
   logic [1:0]  kind_register;
   logic        gated_clk;
   logic        parity_good;
+  logic        end_type;
 
   // Raw block register
   clock_gate u_gate (
@@ -55,6 +57,16 @@ module egress_lane
     end
   end
 
+  // Packet boundary after this block, for the scheduler's next decision
+  always_comb begin
+    case (lane_register[63:56])
+      8'h1E, 8'h4B, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: end_type = 1'b1;
+      default: end_type = 1'b0;
+    endcase
+  end
+
+  assign lane_end = (kind_register != KIND_BLOCK) | ((lane_register[65:64] == 2'b10) & end_type);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parity_error <= 1'b0;
diff --git a/rtl/egress_scheduler.sv b/rtl/egress_scheduler.sv
index 80d8e26..32a177a 100644
--- a/rtl/egress_scheduler.sv
+++ b/rtl/egress_scheduler.sv
@@ -15,7 +15,6 @@ module egress_scheduler
   input  logic                              write_enable,
   input  logic [6:0]                        write_row,
   input  logic [3:0]                        flag_idle,
-  input  logic [3:0]                        flag_eop,
   input  logic [2:0][6:0]                   write_position,
   input  logic [2:0]                        realign,
 
@@ -196,13 +195,11 @@ module egress_scheduler
   // ==========================================================================
 
   logic [3:0] idle_flag [8][15];
-  logic [3:0] eop_flag  [8][15];
 
   for (genvar e = 0; e < 8; e++) begin : g_flag_epoch
     for (genvar r = 0; r < 15; r++) begin : g_flag_row
       logic       row_clk;
       logic [3:0] idle_q;
-      logic [3:0] eop_q;
 
       clock_gate u_gate (
         .clk         (clk),
@@ -213,11 +210,9 @@ module egress_scheduler
 
       always_ff @(posedge row_clk) begin
         idle_q <= flag_idle;
-        eop_q  <= flag_eop;
       end
 
       assign idle_flag[e][r] = idle_q;
-      assign eop_flag[e][r]  = eop_q;
     end
   end
 
@@ -228,15 +223,17 @@ module egress_scheduler
   logic [3:0][5:0]              context_read_client;
   logic [3:0][8:0]              context_head;
   logic [3:0]                   context_waiting;
-  logic [3:0]                   context_last_generated;
+  logic [3:0]                   context_boundary;
   logic [3:0]                   context_pending;
   logic [3:0]                   write_select;
   logic [3:0]                   write_valid;
   logic [3:0][5:0]              write_client;
   logic [3:0][8:0]              write_head;
   logic [3:0]                   write_waiting;
-  logic [3:0]                   write_last_generated;
   logic [3:0]                   write_clear_pending;
+  logic [3:0]                   sent_select;
+  logic [3:0][5:0]              sent_client;
+  logic [3:0]                   sent_boundary;
   logic [3:0][2:0]              lane_underrun;
   logic [3:0]                   lane_overflow;
   logic [NUM_CLIENTS-1:0]       recentre_event;
@@ -268,17 +265,19 @@ module egress_scheduler
     .read_client          (context_read_client),
     .read_head            (context_head),
     .read_waiting         (context_waiting),
-    .read_last_generated  (context_last_generated),
+    .read_boundary        (context_boundary),
     .read_pending         (context_pending),
     .write_select         (write_select),
     .write_valid          (write_valid),
     .write_client         (write_client),
     .write_head           (write_head),
     .write_waiting        (write_waiting),
-    .write_last_generated (write_last_generated),
     .write_clear_pending  (write_clear_pending),
     .underrun_lanes       (lane_underrun),
     .overflow             (lane_overflow),
+    .sent_select          (sent_select),
+    .sent_client          (sent_client),
+    .sent_boundary        (sent_boundary),
     .recentre_event       (recentre_event),
     .client_held          (client_held),
     .counter_select       (client_counter_select),
@@ -298,10 +297,15 @@ module egress_scheduler
   logic [3:0]           fetch_first;
   logic [3:0]           fetch_last;
   logic [3:0][3:0]      fetch_bypass;
+  logic [3:0][3:0]      fetch_sent_bypass;
 
-  // Loop stage clients, read here for the bypass
-  logic [3:0]           loop_on;
-  logic [3:0][5:0]      loop_client;
+  // Clients of later stages, read here and in the test stage for the bypasses
+  logic [3:0]                       loop_on;
+  logic [3:0][5:0]                  loop_client;
+  logic [3:0]                       data_last;
+  logic [3:0][INDEX_BITS-1:0]       data_client;
+  logic [3:0]                       check_last;
+  logic [3:0][INDEX_BITS-1:0]       check_client;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
@@ -341,6 +345,15 @@ module egress_scheduler
         fetch_bypass[k][j] = fetch_on[k] & write_valid[j] & (fetch_client[k] == loop_client[j]);
       end
     end
+
+    // The check stage records the boundary of the blocks that the lanes hold
+    // at the end of this cycle, after the context read made here.
+    for (int k = 0; k < 4; k++) begin
+      for (int j = 0; j < 4; j++) begin
+        fetch_sent_bypass[k][j] = fetch_on[k] & check_last[j]
+                                & (fetch_client[k][INDEX_BITS-1:0] == check_client[j]);
+      end
+    end
   end
 
   assign context_read_client = fetch_client;
@@ -354,9 +367,10 @@ module egress_scheduler
   logic [3:0]           wrap_first;
   logic [3:0]           wrap_last;
   logic [3:0][3:0]      wrap_bypass;
+  logic [3:0][3:0]      wrap_sent_bypass;
   logic [3:0][8:0]      wrap_head;
   logic [3:0]           wrap_waiting;
-  logic [3:0]           wrap_last_generated;
+  logic [3:0]           wrap_boundary;
   logic [3:0]           wrap_pending;
   logic [3:0][1:0]      wrap_port;
   logic [3:0]           wrap_killed;
@@ -386,9 +400,10 @@ module egress_scheduler
     wrap_first          <= fetch_first;
     wrap_last           <= fetch_last;
     wrap_bypass         <= fetch_bypass;
+    wrap_sent_bypass    <= fetch_sent_bypass;
     wrap_head           <= context_head;
     wrap_waiting        <= context_waiting;
-    wrap_last_generated <= context_last_generated;
+    wrap_boundary       <= context_boundary;
     wrap_pending        <= context_pending;
     for (int k = 0; k < 4; k++) begin
       wrap_port[k]  <= client_port[fetch_client[k][INDEX_BITS-1:0]];
@@ -411,12 +426,12 @@ module egress_scheduler
   // Write-back of the previous cycle
   logic [3:0][8:0]      written_head;
   logic [3:0]           written_waiting;
-  logic [3:0]           written_last_generated;
   logic [3:0]           written_clear_pending;
+  logic [3:0]           written_boundary;
 
   logic [3:0][8:0]      current_head;
   logic [3:0]           current_waiting;
-  logic [3:0]           current_last_generated;
+  logic [3:0]           current_boundary;
   logic [3:0]           current_pending;
   logic [3:0][3:0][4:0] candidate_rank;
   logic [3:0][3:0][3:0] candidate_epoch;
@@ -433,16 +448,18 @@ module egress_scheduler
       logic [3:0] epoch_distance;
       logic [9:0] calendar_fill;
 
-      current_head[k]           = wrap_head[k];
-      current_waiting[k]        = wrap_waiting[k];
-      current_last_generated[k] = wrap_last_generated[k];
-      current_pending[k]        = wrap_pending[k];
+      current_head[k]     = wrap_head[k];
+      current_waiting[k]  = wrap_waiting[k];
+      current_boundary[k] = wrap_boundary[k];
+      current_pending[k]  = wrap_pending[k];
       for (int j = 0; j < 4; j++) begin
         if (wrap_bypass[k][j]) begin
-          current_head[k]           = written_head[j];
-          current_waiting[k]        = written_waiting[j];
-          current_last_generated[k] = written_last_generated[j];
-          current_pending[k]        = wrap_pending[k] & ~written_clear_pending[j];
+          current_head[k]    = written_head[j];
+          current_waiting[k] = written_waiting[j];
+          current_pending[k] = wrap_pending[k] & ~written_clear_pending[j];
+        end
+        if (wrap_sent_bypass[k][j]) begin
+          current_boundary[k] = written_boundary[j];
         end
       end
 
@@ -503,7 +520,7 @@ module egress_scheduler
   logic [3:0]           test_last;
   logic [3:0][8:0]      test_head;
   logic [3:0]           test_waiting;
-  logic [3:0]           test_last_generated;
+  logic [3:0]           test_boundary;
   logic [3:0]           test_pending;
   logic [3:0][1:0]      test_port;
   logic [3:0][2:0]      test_list_port;
@@ -540,7 +557,7 @@ module egress_scheduler
     test_last           <= wrap_last;
     test_head           <= current_head;
     test_waiting        <= current_waiting;
-    test_last_generated <= current_last_generated;
+    test_boundary       <= current_boundary;
     test_pending        <= current_pending;
     test_port           <= wrap_port;
     for (int k = 0; k < 4; k++) begin
@@ -575,26 +592,22 @@ module egress_scheduler
   logic [3:0]           fill_due;
   logic [3:0]           fill_overflow;
   logic [3:0]           head_idle;
-  logic [3:0]           before_head_eop;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       logic [19:0]       port_slots_idle;
-      logic [19:0]       port_slots_eop;
       logic [2:0][4:0]   slot;
       logic [2:0][9:0]   position;
       logic [2:0][9:0]   shift;
       logic [19:0][4:0]  port_list;
 
-      // Flags of the head's and the previous block's calendar, and the slot
-      // list of the client's port. Separate one-hot copies of the port keep
-      // the fanout off the slot path.
+      // Idle flags of the head's calendar, and the slot list of the
+      // client's port. Separate one-hot copies of the port keep the fanout
+      // off the slot path.
       for (int w = 0; w < 5; w++) begin
         port_slots_idle[4*w +: 4] = 4'd0;
-        port_slots_eop[4*w +: 4]  = 4'd0;
         for (int p = 0; p < 3; p++) begin
           port_slots_idle[4*w +: 4] |= {4{test_flag_port[k][p]}} & idle_flag[test_epoch[k][1][2:0]][5*p+w];
-          port_slots_eop[4*w +: 4]  |= {4{test_flag_port[k][p]}} & eop_flag[test_epoch[k][0][2:0]][5*p+w];
         end
       end
 
@@ -621,7 +634,6 @@ module egress_scheduler
       fill_due[k]        = $signed(position[1]) <= $signed(test_limit_centre[k] - shift[1]);
       fill_overflow[k]   = $signed(position[1]) <  $signed(test_limit_overflow[k] - shift[1]);
       head_idle[k]       = port_slots_idle[slot[1]];
-      before_head_eop[k] = port_slots_eop[slot[0]];
     end
   end
 
@@ -633,7 +645,8 @@ module egress_scheduler
   logic [3:0]           loop_last;
   logic [3:0][8:0]      loop_head;
   logic [3:0]           loop_waiting;
-  logic [3:0]           loop_last_generated;
+  logic [3:0]           loop_boundary;
+  logic [3:0][3:0]      loop_sent_bypass;
   logic [3:0]           loop_pending;
   logic [3:0][1:0]      loop_port;
   logic [3:0]           loop_killed;
@@ -647,7 +660,6 @@ module egress_scheduler
   logic [3:0]           loop_due;
   logic [3:0]           loop_overflow;
   logic [3:0]           loop_idle;
-  logic [3:0]           loop_eop;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -668,7 +680,7 @@ module egress_scheduler
     loop_last           <= test_last;
     loop_head           <= test_head;
     loop_waiting        <= test_waiting;
-    loop_last_generated <= test_last_generated;
+    loop_boundary       <= test_boundary;
     loop_pending        <= test_pending;
     loop_port           <= test_port;
     loop_held           <= test_held;
@@ -681,9 +693,12 @@ module egress_scheduler
     loop_overflow       <= fill_overflow;
     loop_idle           <= head_idle;
     loop_lanes          <= test_lanes;
-    loop_eop            <= before_head_eop;
     for (int k = 0; k < 4; k++) begin
       loop_single[k] <= (test_lanes[k] == 3'd1);
+      for (int j = 0; j < 4; j++) begin
+        loop_sent_bypass[k][j] <= test_on[k] & data_last[j]
+                                & (test_client[k][INDEX_BITS-1:0] == data_client[j]);
+      end
       for (int c = 0; c < 3; c++) begin
         loop_next_head[k][c] <= {test_epoch[k][c+1], test_rank[k][c+1]};
       end
@@ -718,7 +733,6 @@ module egress_scheduler
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       logic head_idle_routed;
-      logic eop_routed;
       logic [2:0] readable_routed;
       logic below_low_routed;
       logic above_high_routed;
@@ -728,7 +742,6 @@ module egress_scheduler
 
       // Head flags from the client's first lane, fill tests from its last
       head_idle_routed  = 1'b0;
-      eop_routed        = 1'b0;
       overflow[k]       = 1'b0;
       readable_routed   = 3'b000;
       below_low_routed  = 1'b0;
@@ -737,7 +750,6 @@ module egress_scheduler
       for (int j = 0; j < 4; j++) begin
         if ((j == k || loop_same[j][k]) && loop_first[j]) begin
           head_idle_routed = loop_idle[j];
-          eop_routed       = loop_eop[j];
           overflow[k]      = loop_overflow[j];
         end
         if ((j == k || loop_same[j][k]) && loop_last[j]) begin
@@ -754,7 +766,15 @@ module egress_scheduler
       substitute[k]    = (stopped[k] & ~loop_held[k]) | recentre[k];
       wait_for_fill[k] = serve[k] & ~recentre[k] & loop_waiting[k] & ~due_routed;
       active           = serve[k] & ~recentre[k] & ~wait_for_fill[k];
-      boundary[k]      = eop_routed | loop_last_generated[k];
+
+      // The client's previous service may still be in the check stage
+      boundary[k] = loop_boundary[k];
+      for (int j = 0; j < 4; j++) begin
+        if (loop_sent_bypass[k][j]) begin
+          boundary[k] = sent_boundary[j];
+        end
+      end
+
       skip[k]          = head_idle_routed & above_high_routed & readable_routed[2];
       generate_idle[k] = ~skip[k] & boundary[k] & below_low_routed;
 
@@ -784,8 +804,6 @@ module egress_scheduler
   end
 
   // Write-back by the client's last lane
-  // A held or cut service keeps its head and notes the generated block, so
-  // the re-centre that follows it sees a packet boundary.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       write_select[k]         = loop_last[k] & loop_on[k];
@@ -793,7 +811,6 @@ module egress_scheduler
       write_client[k]         = loop_client[k];
       write_clear_pending[k]  = recentre[k];
       write_waiting[k]        = recentre[k] | (stopped[k] & loop_waiting[k]);
-      write_last_generated[k] = stopped[k] | recentre[k] | underrun[k] | (generate_idle[k] & loop_single[k]);
       if (recentre[k]) begin
         write_head[k] = {recentre_epoch[loop_port[k]], 5'd0};
       end else if (underrun[k] || stopped[k]) begin
@@ -809,7 +826,6 @@ module egress_scheduler
   always_ff @(posedge clk) begin
     written_head           <= write_head;
     written_waiting        <= write_waiting;
-    written_last_generated <= write_last_generated;
     written_clear_pending  <= write_clear_pending;
   end
 
@@ -817,21 +833,29 @@ module egress_scheduler
   // Buffer read and lanes
   // ==========================================================================
 
-  logic [3:0][1:0] read_kind;
-  logic [3:0][1:0] data_kind;
-  logic [3:0][65:0] lane_block;
+  logic [3:0][1:0]             read_kind;
+  logic [3:0][1:0]             data_kind;
+  logic [3:0]                  read_last;
+  logic [3:0][INDEX_BITS-1:0]  read_client;
+  logic [3:0][65:0]            lane_block;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_enable <= '0;
       read_kind   <= '0;
       data_kind   <= '0;
+      read_last   <= '0;
+      data_last   <= '0;
+      check_last  <= '0;
     end else begin
       for (int k = 0; k < 4; k++) begin
         read_enable[k] <= (lane_kind[k] == KIND_BLOCK);
       end
-      read_kind <= lane_kind;
-      data_kind <= read_kind;
+      read_kind  <= lane_kind;
+      data_kind  <= read_kind;
+      read_last  <= loop_last & loop_on;
+      data_last  <= read_last;
+      check_last <= data_last;
     end
   end
 
@@ -839,7 +863,10 @@ module egress_scheduler
     for (int k = 0; k < 4; k++) begin
       read_row[k]     <= loop_row[k][lane_choice[k]];
       block_select[k] <= loop_block[k][lane_choice[k]];
+      read_client[k]  <= loop_client[k][INDEX_BITS-1:0];
     end
+    data_client  <= read_client;
+    check_client <= data_client;
   end
 
   // A lane reads only written blocks, so it never meets the row being written
@@ -856,10 +883,23 @@ module egress_scheduler
       .lane_kind    (data_kind[k]),
       .read_block   (read_block[k]),
       .lane_block   (lane_block[k]),
+      .lane_end     (sent_boundary[k]),
       .parity_error (parity_error[k])
     );
   end
 
   assign hold_data = lane_block;
 
+  // Boundary after the block sent by each client's last lane
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      sent_select[k] = check_last[k];
+      sent_client[k] = 6'(check_client[k]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    written_boundary <= sent_boundary;
+  end
+
 endmodule
diff --git a/rtl/ingress_writer.sv b/rtl/ingress_writer.sv
index 47be5f5..a13675a 100644
--- a/rtl/ingress_writer.sv
+++ b/rtl/ingress_writer.sv
@@ -19,7 +19,6 @@ module ingress_writer (
   output logic [6:0]           write_row,
   output logic [267:0]         write_data,
   output logic [3:0]           flag_idle,
-  output logic [3:0]           flag_eop,
 
   // Port state
   output logic [2:0][6:0]      write_position,
@@ -229,23 +228,14 @@ module ingress_writer (
     logic [65:0] block;
     logic        control;
     logic [7:0]  block_type;
-    logic        ends_packet;
 
     assign block      = selected[66*j +: 66];
     assign control    = block[65:64] == 2'b10;
     assign block_type = block[63:56];
 
-    always_comb begin
-      case (block_type)
-        8'h1E, 8'h4B, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: ends_packet = 1'b1;
-        default: ends_packet = 1'b0;
-      endcase
-    end
-
     always_ff @(posedge row_clk) begin
       write_data[67*j +: 67] <= {^block, block};
       flag_idle[j]           <= control && block_type == 8'h1E && block[55:0] == 56'h0;
-      flag_eop[j]            <= control && ends_packet;
     end
   end
 
diff --git a/rtl/map_tables.sv b/rtl/map_tables.sv
index c798f95..0b11ae3 100644
--- a/rtl/map_tables.sv
+++ b/rtl/map_tables.sv
@@ -29,6 +29,7 @@ module map_tables #(
   // Ingress writer
   input  logic [2:0]                        calendar_start,
   input  logic [2:0]                        port_down,
+  input  logic [2:0]                        port_aligned,
 
   // Egress scheduler
   input  logic [1:0]                        lookup_port,
@@ -195,13 +196,16 @@ module map_tables #(
   assign derive_start = derive_idle & ((map_pending_ingress != 3'b000) | (map_pending_connection != 3'b000));
 
   // Ingress swaps take effect with the calendar start, or at once on a port
-  // that is down. Connection swaps take effect at the lookup of word 0.
+  // that is down or not aligned. Connection swaps take effect at the lookup
+  // of word 0. A port that is not aligned writes nothing until its next
+  // rxN_cal, which becomes word 0 of the calendar at its write position, so
+  // its swap need not wait for a calendar start that may never come.
   always_comb begin
     commit_ingress    = 3'b000;
     commit_connection = 3'b000;
     if (derive_ready) begin
       if (armed_ingress) begin
-        commit_ingress[armed_port] = calendar_start[armed_port] | port_down[armed_port];
+        commit_ingress[armed_port] = calendar_start[armed_port] | port_down[armed_port] | ~port_aligned[armed_port];
       end else begin
         commit_connection[armed_port] = (lookup_port == armed_port) & (lookup_word == 3'd0);
       end
diff --git a/rtl/panay_xc.sv b/rtl/panay_xc.sv
index 664e985..6b57339 100644
--- a/rtl/panay_xc.sv
+++ b/rtl/panay_xc.sv
@@ -232,7 +232,6 @@ module panay_xc #(
   logic [6:0]      write_row;
   logic [267:0]    write_data;
   logic [3:0]      flag_idle;
-  logic [3:0]      flag_eop;
   logic [2:0][6:0] write_position;
   logic [2:0]      realign;
   logic [2:0]      calendar_start;
@@ -254,7 +253,6 @@ module panay_xc #(
     .write_row      (write_row),
     .write_data     (write_data),
     .flag_idle      (flag_idle),
-    .flag_eop       (flag_eop),
     .write_position (write_position),
     .realign        (realign),
     .calendar_start (calendar_start),
@@ -319,7 +317,6 @@ module panay_xc #(
     .write_enable          (write_enable),
     .write_row             (write_row),
     .flag_idle             (flag_idle),
-    .flag_eop              (flag_eop),
     .write_position        (write_position),
     .realign               (realign),
     .read_enable           (read_enable),
@@ -385,6 +382,7 @@ module panay_xc #(
     .client_held_any         (client_held_any),
     .calendar_start          (calendar_start),
     .port_down               (port_down),
+    .port_aligned            (port_aligned),
     .lookup_port             (lookup_port),
     .lookup_word             (lookup_word),
     .lookup_entry            (lookup_entry),
