// ----------------------------------------------------------------------------
// reset_check.sv : core accesses accepted around a delayed core reset
// ----------------------------------------------------------------------------

module reset_check (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic core_clk,
  input logic core_rst_n,
  input logic reset_pending,
  input logic core_header,
  input logic header_word,
  input logic data_word,
  input logic access_done,
  input logic access_dropped,
  input logic access_complete,
  input logic refused_register
);

  int      errors;
  int      accepts;
  int      late_accepts;
  int      performed;
  int      late_performed;
  int      late_data_drops;
  int      core_resets;
  real     least_margin_ns;

  // Accepted access still open: accepted, performed in the core, and whether
  // its data word followed in the next ring cycle
  bit      open_access;
  bit      open_late;
  bit      open_performed;
  bit      data_awaited;
  bit      data_next_cycle;
  bit      drop_expected;
  bit      drop_seen;
  realtime late_performed_time;
  logic    pending_before [2];
  logic    core_rst_n_last;

  initial begin
    errors = 0;
    accepts = 0;
    late_accepts = 0;
    performed = 0;
    late_performed = 0;
    late_data_drops = 0;
    core_resets = 0;
    least_margin_ns = 1.0e9;
    open_access = 1'b0;
    open_late = 1'b0;
    open_performed = 1'b0;
    data_awaited = 1'b0;
    data_next_cycle = 1'b0;
    drop_expected = 1'b0;
    drop_seen = 1'b0;
    late_performed_time = 0;
    pending_before = '{1'b0, 1'b0};
    core_rst_n_last = 1'b0;
  end

  function automatic void report(string kind, string text);
    errors++;
    if (errors <= 20)
      $error("%0t %s: %s", $realtime, kind, text);
  endfunction

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // Every term is sampled ahead of the edge's register updates. reset_pending
  // is sampled here at each ring edge as the node's first stage samples it;
  // the simulation has no metastability, so the node may accept a header
  // only while the sample of two edges before was low.
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      open_access = 1'b0;
      data_awaited = 1'b0;
      drop_expected = 1'b0;
    end
    else begin
      if ($isunknown({core_header, header_word, data_word, access_dropped, access_complete}))
        report("RESET_CHECK_UNKNOWN", "node terms unknown out of reset");

      // Data word of the last accepted header
      if (data_awaited && (header_word || data_word)) begin
        data_awaited = 1'b0;
        if (header_word)
          open_access = 1'b0;
      end
      else if (data_awaited)
        data_next_cycle = 1'b0;

      // End of the open access
      if (open_access && access_complete)
        open_access = 1'b0;
      if (drop_seen && (refused_register !== 1'b1))
        report("DROP_NOT_REPORTED", "a dropped access left NODE_STATUS[14] clear");
      drop_seen = 1'b0;
      if (access_dropped === 1'b1) begin
        if (!drop_expected && open_access)
          report("ACCESS_DROPPED", "an accepted access with its data word in the next ring cycle was dropped");
        if (drop_expected)
          late_data_drops++;
        drop_seen = 1'b1;
        drop_expected = 1'b0;
        open_access = 1'b0;
      end

      // New acceptance
      if (core_header === 1'b1) begin
        accepts++;
        if (core_rst_n !== 1'b1)
          report("ACCEPT_IN_RESET", "core request accepted while the core logic is in reset");
        if (pending_before[1] === 1'b1)
          report("ACCEPT_AFTER_PENDING",
                 "core request accepted two ring edges after reset pending was sampled high");
        open_access = 1'b1;
        open_late = pending_before[0] === 1'b1 || reset_pending === 1'b1;
        if (open_late)
          late_accepts++;
        open_performed = 1'b0;
        data_awaited = 1'b1;
        data_next_cycle = 1'b1;
        drop_expected = 1'b0;
      end
    end
    pending_before[1] = pending_before[0];
    pending_before[0] = reset_pending;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // An access is performed once the register block acknowledges it with the
  // core logic out of reset. An access still open when the core logic enters
  // reset may be dropped only if its data word came late, and then only if
  // it was not performed before.
  always @(posedge core_clk) begin
    if (open_access && !open_performed && (access_done === 1'b1) && (core_rst_n === 1'b1)) begin
      open_performed = 1'b1;
      performed++;
      if (open_late) begin
        late_performed++;
        if (data_next_cycle && !data_awaited)
          late_performed_time = $realtime;
      end
    end
    if ((core_rst_n_last === 1'b1) && (core_rst_n === 1'b0)) begin
      core_resets++;
      if (open_access && data_next_cycle && !data_awaited && !open_performed)
        report("NOT_PERFORMED", "accepted access, data word in the next ring cycle, not performed before the core logic entered reset");
      else if (open_access && (!data_next_cycle || data_awaited))
        drop_expected = 1'b1;
      if ((late_performed_time > 0) && ($realtime - late_performed_time < least_margin_ns))
        least_margin_ns = $realtime - late_performed_time;
      late_performed_time = 0;
    end
    core_rst_n_last = core_rst_n;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    string margin;
    if (least_margin_ns < 1.0e8)
      margin = $sformatf("%0.1f ns", least_margin_ns);
    else
      margin = "not measured";
    if (errors == 0 && core_resets > 0 && accepts > 0
        && (late_performed > 0 || !$test$plusargs("reset_check_late")))
      $display("RESET CHECK PASS: %0d accepts, %0d after reset pending rose (%0d performed), %0d performed in all, %0d late data words dropped, %0d core resets, least margin before the reset %s",
               accepts, late_accepts, late_performed, performed, late_data_drops, core_resets,
               margin);
    else
      $display("RESET CHECK FAIL: %0d errors, %0d accepts, %0d after reset pending rose (%0d performed), %0d core resets",
               errors, accepts, late_accepts, late_performed, core_resets);
  end

endmodule

bind ring_node reset_check u_reset_check (
  .ring_clk         (ring_clk),
  .ring_rst_n       (ring_rst_n),
  .core_clk         (core_clk),
  .core_rst_n       (core_rst_n),
  .reset_pending    (reset_pending),
  .core_header      (core_header),
  .header_word      (header_word),
  .data_word        (data_word),
  .access_done      (access_done),
  .access_dropped   (access_dropped),
  .access_complete  (access_complete),
  .refused_register (refused_register)
);
