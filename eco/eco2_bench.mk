# ----------------------------------------------------------------------------
# eco2_bench.mk : ECO 2 bench checks outside the sign-off run
# ----------------------------------------------------------------------------

ECO2_FROZEN  := $(ECO2_DIR)/frozen_rtl
ECO2_CHECKS  ?= $(ECO2_DIR)/checks
ECO2_MISSING := accepted access dropped, NODE_STATUS\[14\] clear once the link is open

ECO2_DROP_CHECK := eco/drop_check.sv
ECO2_DROP_CASE  := $(ECO2_DIR)/drop_case

.PHONY: eco2-bench-checks eco2-bench-frozen eco2-drop-check eco2-drop-check-case

eco2-bench-checks: eco2-bench-frozen eco2-drop-check eco2-drop-check-case

# ----------------------------------------------------------------------------
# Bench's own bad case
# ----------------------------------------------------------------------------
# The patched bench and model run on the revision 02 RTL, which reports no
# dropped access, so every new run must fail on the NODE_STATUS[14] check.
eco2-bench-frozen: $(ECO2_DESIGN)
	mkdir -p $(ECO2_CHECKS)
	rm -rf $(ECO2_FROZEN)
	mkdir -p $(ECO2_FROZEN)
	cp -r rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_FROZEN)/
	for run in $(ECO2_RUNS); do \
	  log=$(CURDIR)/$(ECO2_CHECKS)/frozen_$$run.log; \
	  if ( cd $(ECO2_FROZEN) && $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) --top panay_xc_tb \
	         +test=$$run ) > $$log 2>&1 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
	    echo "eco2-bench-frozen: $$run passed on the frozen RTL"; exit 1; \
	  fi; \
	  grep -m 2 "$(ECO2_MISSING)" $$log | $(CAUGHT) || { echo "eco2-bench-frozen: $$run failed, but not on the NODE_STATUS[14] check"; exit 1; }; \
	  echo "eco2-bench-frozen: $$run failed as it must"; \
	done

# ----------------------------------------------------------------------------
# Drop and completion never together
# ----------------------------------------------------------------------------
# The checker is bound into ring_node, so it runs on the RTL only. Each run
# starts inside its copy, because the bench's include path is tb and must
# find the patched headers.
# $(call eco2_drop_run,DIR,LOG)
define eco2_drop_run
( cd $(1) && $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) $(CURDIR)/$(ECO2_DROP_CHECK) \
    --top panay_xc_tb +test=core_drop ) > $(2) 2>&1 \
  && grep -q "^DROP CHECK PASS" $(2) && grep -q "^BENCH PASS" $(2)
endef

eco2-drop-check: $(ECO2_DESIGN)
	mkdir -p $(ECO2_CHECKS)
	status=0; \
	$(call eco2_drop_run,$(ECO2_SRC),$(ECO2_CHECKS)/drop_check.log) || status=1; \
	grep "^ERROR\|^SUMMARY\|^BENCH\|^DROP CHECK" $(ECO2_CHECKS)/drop_check.log | head -n 20; \
	if [ $$status = 0 ]; then \
	  echo "eco2-drop-check: core_drop passed"; \
	else \
	  echo "eco2-drop-check: core_drop FAILED, log in $(ECO2_CHECKS)/drop_check.log"; exit 1; \
	fi

# A completion also taken in the cycle that the link closes must be caught.
# The bench alone passes this copy.
eco2-drop-check-case: $(ECO2_DESIGN)
	mkdir -p $(ECO2_CHECKS)
	rm -rf $(ECO2_DROP_CASE)
	mkdir -p $(ECO2_DROP_CASE)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_DROP_CASE)/
	sed -i 's/^\(  assign access_complete = .*\) && core_ready_seen && /\1 \&\& (core_ready_seen || !link_open) \&\& /' \
	  $(ECO2_DROP_CASE)/rtl/ring_node.sv
	! cmp -s $(ECO2_SRC)/rtl/ring_node.sv $(ECO2_DROP_CASE)/rtl/ring_node.sv
	if $(call eco2_drop_run,$(ECO2_DROP_CASE),$(ECO2_CHECKS)/drop_case.log); then \
	  echo "eco2-drop-check-case: a completion in the closing cycle passed"; exit 1; \
	fi
	grep -m 3 "DROP_WITH_COMPLETION" $(ECO2_CHECKS)/drop_case.log | $(CAUGHT)
	grep "^BENCH\|^DROP CHECK" $(ECO2_CHECKS)/drop_case.log | $(CAUGHT)
	echo "eco2-drop-check-case: a completion in the closing cycle caught"
