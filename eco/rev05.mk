# ----------------------------------------------------------------------------
# rev05.mk : patched copies of the sources and the bench's bad cases
# ----------------------------------------------------------------------------

include eco/eco_steps.mk

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# Revision 03 and 04 copies serve the bad cases of their benches. ECO 2 and
# ECO 3 built their layouts from them on release 2.0's layout; those layout
# steps (eco2.mk, eco3.mk) run at the release 2.2 commit.
ECO2_DIR    := build/eco2
ECO2_SRC    := $(ECO2_DIR)/src
ECO2_PATCH  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_RUNS   := core_drop
$(eval $(call eco_source,eco2,ECO2))

ECO3_DIR    := build/eco3
ECO3_SRC    := $(ECO3_DIR)/src
ECO3_PATCH  := $(ECO2_PATCH) eco/eco3_rtl.patch eco/eco3_model.patch eco/eco3_bench.patch
ECO3_DESIGN := $(ECO3_SRC)/design.json
ECO3_RUNS   := core_drop
$(eval $(call eco_source,eco3,ECO3))

# Revision 05 runs its four new tests after four existing ones, since the
# bench may have twelve runs.
REV05_DIR    := build/rev05
REV05_PATCH  := $(ECO3_PATCH) eco/rev05_rtl.patch eco/rev05_model.patch eco/rev05_bench.patch
REV05_DESIGN := $(REV05_SRC)/design.json
REV05_RUNS   := core_drop maps:+then=slot_move marks:+then=boundary_bypass errors:+then=idle_skip \
                enable_swap:+then=swap_unaligned
$(eval $(call eco_source,rev05,REV05))

$(RTL_FILES): $(REV05_DESIGN) ;

include eco/eco2_bench.mk
include eco/eco3_bench.mk

# ----------------------------------------------------------------------------
# Netlist checks of the revision 05 layout
# ----------------------------------------------------------------------------
# Scan shift with its bad case, and the reset run of revision 04 on the
# final netlist with its bad case
.PHONY: revision-netlist-checks
revision-netlist-checks:
	$(MAKE) --no-print-directory scan-shift-cases
	$(MAKE) --no-print-directory eco3-reset-known-netlist SCAN_NETLIST=$(FLOW_NETLIST)

# ----------------------------------------------------------------------------
# Revision 05 bench's bad cases
# ----------------------------------------------------------------------------
# The new tests run with the revision 05 bench on the revision 04 RTL and
# model, where each must fail on its own check.
REV05_CHECKS := $(REV05_DIR)/checks
REV05_FROZEN := $(REV05_DIR)/revision_04

# $(call rev05_fails,RUN,EXPECTED)
define rev05_fails
	log=$(CURDIR)/$(REV05_CHECKS)/revision_04_$(1).log; \
	if ( cd $(REV05_FROZEN) && $(BENCH_SIM) $(ECO3_DESIGN_FILES) $(BENCH_FILES) --top panay_xc_tb \
	       +test=$(1) ) > $$log 2>&1 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
	  echo "rev05-bench-checks: $(1) passed on the revision 04 RTL"; exit 1; \
	fi; \
	grep -m 2 "$(2)" $$log | $(CAUGHT) || { echo "rev05-bench-checks: $(1) failed, but not on '$(2)'"; exit 1; }; \
	echo "rev05-bench-checks: $(1) failed as it must"
endef

.PHONY: rev05-bench-checks
rev05-bench-checks: $(REV05_DESIGN) $(ECO3_DESIGN)
	mkdir -p $(REV05_CHECKS)
	rm -rf $(REV05_FROZEN)
	mkdir -p $(REV05_FROZEN)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/model $(REV05_SRC)/tb $(REV05_FROZEN)/
	$(call rev05_fails,slot_move,slot_move: error block sent at a boundary)
	$(call rev05_fails,swap_unaligned,swap_unaligned: SWAP\[6\] still pending)

# Without the wrap stage's bypass of the packet boundary, a client served six
# cycles after its last service decides on a stale boundary, and the
# boundary_bypass run must fail on it.
REV05_NO_BYPASS := $(REV05_DIR)/no_bypass

.PHONY: rev05-bypass-case
rev05-bench-checks: rev05-bypass-case

rev05-bypass-case: $(REV05_DESIGN)
	mkdir -p $(REV05_CHECKS)
	rm -rf $(REV05_NO_BYPASS)
	mkdir -p $(REV05_NO_BYPASS)
	cp -r $(REV05_SRC)/rtl $(REV05_SRC)/model $(REV05_SRC)/tb $(REV05_NO_BYPASS)/
	sed -i 's/^\(        if (\)\(wrap_sent_bypass\[k\]\[j\]) begin\)$$/\11'"'"'b0 \&\& \2/' $(REV05_NO_BYPASS)/rtl/egress_scheduler.sv
	! cmp -s $(REV05_SRC)/rtl/egress_scheduler.sv $(REV05_NO_BYPASS)/rtl/egress_scheduler.sv
	log=$(CURDIR)/$(REV05_CHECKS)/no_bypass.log; \
	if ( cd $(REV05_NO_BYPASS) && $(BENCH_SIM) $(ECO3_DESIGN_FILES) $(BENCH_FILES) --top panay_xc_tb \
	       +test=boundary_bypass ) > $$log 2>&1 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
	  echo "rev05-bypass-case: boundary_bypass passed without the wrap-stage bypass"; exit 1; \
	fi; \
	grep -m 2 "boundary_bypass: generated idle sent inside a packet" $$log | $(CAUGHT) \
	  || { echo "rev05-bypass-case: boundary_bypass failed, but not on a generated idle inside a packet"; exit 1; }; \
	echo "rev05-bypass-case: boundary_bypass failed as it must"
