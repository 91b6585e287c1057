# ----------------------------------------------------------------------------
# eco3_bench.mk : ECO 3 bench checks outside the sign-off run
# ----------------------------------------------------------------------------

ECO3_CHECKS        ?= $(ECO3_DIR)/checks
ECO3_FROZEN        := $(ECO3_DIR)/frozen_rtl
ECO3_ACCEPTED_DROP := accepted access not performed, NODE_STATUS\[14\] set at its end

# Design files of the patched copy as named inside it, read once it exists
ECO3_DESIGN_FILES   = $(patsubst $(ECO3_SRC)/%,%,$(shell python3 -c \
                        "import json; print(' '.join(json.load(open('$(ECO3_DESIGN)'))['files']))"))

ECO3_RESET_CHECK   := eco/reset_check.sv
ECO3_RESET_RUNS    := core_drop reset_min reset_alone enable_reset ring
ECO3_LATE_CASES    := late_synchronizer late_answer
ECO3_LATE_DIR      := $(ECO3_DIR)/late_cases

.PHONY: eco3-bench-checks eco3-bench-frozen eco3-reset-check eco3-reset-check-case

eco3-bench-checks: eco3-bench-frozen eco3-reset-check eco3-reset-check-case eco3-reset-known

# ----------------------------------------------------------------------------
# Bench's own bad case
# ----------------------------------------------------------------------------
# The patched bench and model run on the revision 03 RTL, whose node accepts
# requests in the first ring cycles of a core reset and then drops them, so
# the core_drop run must fail on such an access.
eco3-bench-frozen: $(ECO3_DESIGN)
	mkdir -p $(ECO3_CHECKS)
	rm -rf $(ECO3_FROZEN)
	mkdir -p $(ECO3_FROZEN)
	cp -r rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO3_FROZEN)/
	patch -s -p1 -d $(ECO3_FROZEN) < eco/rtl.patch
	for run in $(ECO3_RUNS); do \
	  log=$(CURDIR)/$(ECO3_CHECKS)/frozen_$$run.log; \
	  if ( cd $(ECO3_FROZEN) && $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) --top panay_xc_tb \
	         +test=$$run ) > $$log 2>&1 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
	    echo "eco3-bench-frozen: $$run passed on the revision 03 RTL"; exit 1; \
	  fi; \
	  grep -m 2 "$(ECO3_ACCEPTED_DROP)" $$log | $(CAUGHT) || { echo "eco3-bench-frozen: $$run failed, but not on an accepted access in a core reset"; exit 1; }; \
	  echo "eco3-bench-frozen: $$run failed as it must"; \
	done

# ----------------------------------------------------------------------------
# Accepted means performed before the core reset
# ----------------------------------------------------------------------------
# The checker is bound into ring_node, so it runs on the RTL only. Each run
# starts inside its copy, because the bench's include path is tb and must
# find the patched headers. The core_drop run must also have performed an
# access that the node accepted after reset pending rose.
# $(call eco3_check_run,DIR,RUN,LOG)
define eco3_check_run
( cd $(1) && $(BENCH_SIM) $(ECO3_DESIGN_FILES) $(BENCH_FILES) $(CURDIR)/$(ECO3_RESET_CHECK) \
    --top panay_xc_tb +test=$(2) $$(test $(2) = core_drop && echo +reset_check_late) ) > $(3) 2>&1 \
  && grep -q "^RESET CHECK PASS" $(3) && grep -q "^BENCH PASS" $(3)
endef

eco3-reset-check: $(ECO3_DESIGN)
	mkdir -p $(ECO3_CHECKS)
	status=0; \
	for run in $(ECO3_RESET_RUNS); do \
	  log=$(ECO3_CHECKS)/reset_check_$$run.log; \
	  if $(call eco3_check_run,$(ECO3_SRC),$$run,$(CURDIR)/$$log); then \
	    echo "eco3-reset-check: $$run passed"; \
	  else \
	    echo "eco3-reset-check: $$run FAILED, log in $$log"; status=1; \
	  fi; \
	  grep "^ERROR\|^RESET CHECK\|^BENCH" $$log | head -n 8; \
	done; \
	exit $$status

# A node that accepts a ring cycle too late, through a third stage on its
# pending synchronizer or by taking pending one ring cycle late at the
# accept, must be caught. Its accesses are still performed, since the delay
# has margin, so only the accept's timing shows it.
ECO3_LATE_SED_late_synchronizer := \
  -e 's/^  logic            pending_seen;$$/&\n  logic            pending_early;\n  always_ff @(posedge ring_clk) pending_early <= reset_pending;/' \
  -e 's/^    \.async_in (reset_pending),$$/    .async_in (pending_early),/'
ECO3_LATE_SED_late_answer := \
  -e 's/^  logic            pending_seen;$$/&\n  logic            pending_held;\n  always_ff @(posedge ring_clk) pending_held <= pending_seen;/' \
  -e 's/ && !pending_seen && / \&\& !(pending_seen \&\& pending_held) \&\& /'

eco3-reset-check-case: $(ECO3_DESIGN)
	mkdir -p $(ECO3_CHECKS)
	for case in $(ECO3_LATE_CASES); do \
	  dir=$(ECO3_LATE_DIR)/$$case; \
	  log=$(CURDIR)/$(ECO3_CHECKS)/reset_check_$$case.log; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $$dir/; \
	  if [ $$case = late_synchronizer ]; then \
	    sed -i $(ECO3_LATE_SED_late_synchronizer) $$dir/rtl/ring_node.sv; \
	  else \
	    sed -i $(ECO3_LATE_SED_late_answer) $$dir/rtl/ring_node.sv; \
	  fi; \
	  test $$(diff $(ECO3_SRC)/rtl/ring_node.sv $$dir/rtl/ring_node.sv | grep -c '^>') -eq 3 \
	    || { echo "eco3-reset-check-case: $$case did not change ring_node as planned"; exit 1; }; \
	  if $(call eco3_check_run,$$dir,core_drop,$$log); then \
	    echo "eco3-reset-check-case: $$case passed"; exit 1; \
	  fi; \
	  grep -m 3 "ACCEPT_AFTER_PENDING" $$log | $(CAUGHT) || { echo "eco3-reset-check-case: $$case failed, but not on the accept's timing"; exit 1; }; \
	  grep "^RESET CHECK\|^BENCH" $$log | $(CAUGHT); \
	  echo "eco3-reset-check-case: $$case caught"; \
	done

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------
# No control output and no register of the reset delay is unknown after
# reset. The delay's counter becomes known only through a start that follows
# the pin seen high, so a run that holds core_rst_n low from time 0 must
# fail on it. The run is the base's, patched into a copy. The netlist run
# takes the revision 04 final netlist, or any other given as SCAN_NETLIST on
# the command line (the synthesized netlist of eco3-synth, for example).
ECO3_TESTS         := $(ECO3_DIR)/tests
ECO3_RESET_KNOWN   := $(ECO3_TESTS)/reset_known_tb.sv
ECO3_RESET_NETLIST  = $(if $(filter command line,$(origin SCAN_NETLIST)),$(SCAN_NETLIST),$(ECO3_DIR)/pnr/$(DESIGN_TOP).final.v)
ECO3_UNKNOWN_COUNT := u_reset_delay count is unknown

.PHONY: eco3-reset-known eco3-reset-known-netlist

$(ECO3_RESET_KNOWN): tests/reset_known_tb.sv tests/panay_xc_ports.svh eco/eco3_reset_known.patch
	rm -rf $(ECO3_TESTS)
	mkdir -p $(ECO3_TESTS)
	cp tests/reset_known_tb.sv tests/panay_xc_ports.svh $(ECO3_TESTS)/
	patch -s -p1 -d $(ECO3_DIR) < eco/eco3_reset_known.patch

eco3-reset-known: $(ECO3_DESIGN) $(ECO3_RESET_KNOWN)
	mkdir -p $(ECO3_CHECKS)
	$(BENCH_SIM) $(addprefix $(ECO3_SRC)/,$(ECO3_DESIGN_FILES)) $(ECO3_RESET_KNOWN) \
	  --top reset_known_tb > $(ECO3_CHECKS)/reset_known.log 2>&1 \
	  || { grep -v warning $(ECO3_CHECKS)/reset_known.log | tail -n 20; exit 1; }
	grep -q "RESET KNOWN DONE" $(ECO3_CHECKS)/reset_known.log
	if $(BENCH_SIM) $(addprefix $(ECO3_SRC)/,$(ECO3_DESIGN_FILES)) $(ECO3_RESET_KNOWN) \
	     --top reset_known_tb +pin_low_from_start > $(ECO3_CHECKS)/reset_known_pin_low.log 2>&1 \
	   && grep -q "RESET KNOWN DONE" $(ECO3_CHECKS)/reset_known_pin_low.log; then \
	  echo "eco3-reset-known: core_rst_n low from time 0 passed"; exit 1; \
	fi
	grep -m 1 "$(ECO3_UNKNOWN_COUNT)" $(ECO3_CHECKS)/reset_known_pin_low.log | $(CAUGHT)
	echo "eco3-reset-known: outputs and reset delay known after reset, pin low from time 0 caught"

eco3-reset-known-netlist: $(NETLIST_CELLS) $(ECO3_RESET_KNOWN)
	mkdir -p $(ECO3_CHECKS)
	test -f $(ECO3_RESET_NETLIST) || { echo "eco3-reset-known-netlist: no netlist $(ECO3_RESET_NETLIST)"; exit 1; }
	$(NETLIST_SIM) $(ECO3_RESET_NETLIST) $(ECO3_RESET_KNOWN) --top reset_known_netlist_tb \
	  > $(ECO3_CHECKS)/reset_known_netlist.log 2>&1 \
	  || { grep -v warning $(ECO3_CHECKS)/reset_known_netlist.log | tail -n 20; exit 1; }
	grep -q "RESET KNOWN DONE" $(ECO3_CHECKS)/reset_known_netlist.log
	if $(NETLIST_SIM) $(ECO3_RESET_NETLIST) $(ECO3_RESET_KNOWN) --top reset_known_netlist_tb \
	     +pin_low_from_start > $(ECO3_CHECKS)/reset_known_netlist_pin_low.log 2>&1 \
	   && grep -q "RESET KNOWN DONE" $(ECO3_CHECKS)/reset_known_netlist_pin_low.log; then \
	  echo "eco3-reset-known-netlist: core_rst_n low from time 0 passed"; exit 1; \
	fi
	grep -m 1 "$(ECO3_UNKNOWN_COUNT)" $(ECO3_CHECKS)/reset_known_netlist_pin_low.log | $(CAUGHT)
	echo "eco3-reset-known-netlist: outputs and reset delay known after reset, pin low from time 0 caught"
