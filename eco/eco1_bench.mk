# ----------------------------------------------------------------------------
# eco1_bench.mk : transmit enable checks of ECO 1 outside sign-off
# ----------------------------------------------------------------------------

ECO1_CHECKS   := $(ECO1_DIR)/checks
ECO1_NEW_RUNS := enable enable_reset enable_swap
ECO1_CYCLE_TB := tb/enable_cycle_tb.sv

.PHONY: eco1-bench-checks eco1-enable-cycle eco1-enable-cycle-cases eco1-bench-frozen

eco1-bench-checks: eco1-enable-cycle eco1-enable-cycle-cases eco1-bench-frozen

# ----------------------------------------------------------------------------
# Exact cycle of the enable
# ----------------------------------------------------------------------------
# The bench's enable and reset runs on the patched copy, with a checker that
# reads CONTROL and the launch flops inside the design. The enable run must
# also have changed CONTROL in every core cycle of the calendar.
eco1-enable-cycle: $(ECO1_DESIGN)
	mkdir -p $(ECO1_CHECKS)
	status=0; \
	for run in "enable +calendar_sweep" enable_reset; do \
	  name=$${run%% *}; \
	  log=$(CURDIR)/$(ECO1_CHECKS)/enable_cycle_$$name.log; \
	  ( cd $(ECO1_SRC) && $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) $(ECO1_CYCLE_TB) \
	      --top enable_cycle_tb +test=$$run ) > $$log 2>&1; \
	  grep "^ERROR\|^CONTROL changes\|^ENABLE CYCLE\|^BENCH" $$log | head -n 20; \
	  if grep -q "^ENABLE CYCLE PASS" $$log && grep -q "^BENCH PASS" $$log; then \
	    echo "eco1-enable-cycle: $$name passed"; \
	  else \
	    echo "eco1-enable-cycle: $$name FAILED, log in $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# A copy whose tx_valid loads one word late, on the launched txN_cal, must
# fail on a change away from word 0, and one that samples CONTROL at the
# launch edge (the plan before review) on the calendar that a write reaches.
ECO1_LATE_VALID    := $(ECO1_DIR)/late_valid
ECO1_LAUNCH_SAMPLE := $(ECO1_DIR)/launch_sample

eco1-enable-cycle-cases: $(ECO1_DESIGN)
	mkdir -p $(ECO1_CHECKS)
	rm -rf $(ECO1_LATE_VALID)
	mkdir -p $(ECO1_LATE_VALID)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_LATE_VALID)/
	sed -i 's/^    else if (holding_cal) begin$$/    else if (tx_cal) begin/' $(ECO1_LATE_VALID)/rtl/tx_port.sv
	! cmp -s $(ECO1_SRC)/rtl/tx_port.sv $(ECO1_LATE_VALID)/rtl/tx_port.sv
	if ( cd $(ECO1_LATE_VALID) && $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) $(ECO1_CYCLE_TB) \
	       --top enable_cycle_tb +test=enable +calendar_sweep ) > $(ECO1_CHECKS)/late_valid.log 2>&1 \
	   && grep -q "^ENABLE CYCLE PASS" $(ECO1_CHECKS)/late_valid.log; then \
	  echo "eco1-enable-cycle-cases: a tx_valid loaded one word late passed"; exit 1; \
	fi
	grep -m 3 "at a word other than 0" $(ECO1_CHECKS)/late_valid.log
	echo "eco1-enable-cycle-cases: tx_valid loaded one word late caught"
	rm -rf $(ECO1_LAUNCH_SAMPLE)
	mkdir -p $(ECO1_LAUNCH_SAMPLE)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_LAUNCH_SAMPLE)/
	sed -i 's/^      tx_valid <= holding_enable;$$/      tx_valid <= tx_enable;/' $(ECO1_LAUNCH_SAMPLE)/rtl/tx_port.sv
	! cmp -s $(ECO1_SRC)/rtl/tx_port.sv $(ECO1_LAUNCH_SAMPLE)/rtl/tx_port.sv
	if ( cd $(ECO1_LAUNCH_SAMPLE) && $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) $(ECO1_CYCLE_TB) \
	       --top enable_cycle_tb +test=enable +calendar_sweep ) > $(ECO1_CHECKS)/launch_sample.log 2>&1 \
	   && grep -q "^ENABLE CYCLE PASS" $(ECO1_CHECKS)/launch_sample.log; then \
	  echo "eco1-enable-cycle-cases: CONTROL sampled at the launch edge passed"; exit 1; \
	fi
	grep -m 3 "before the holding register loaded it" $(ECO1_CHECKS)/launch_sample.log
	echo "eco1-enable-cycle-cases: CONTROL sampled at the launch edge caught"

# ----------------------------------------------------------------------------
# New bench runs on the frozen RTL
# ----------------------------------------------------------------------------
# Release 1.1 lets txN_valid follow CONTROL at any word, so every new run
# must fail there on the model's word check.
ECO1_FROZEN := $(ECO1_DIR)/frozen_rtl

eco1-bench-frozen: $(ECO1_DESIGN)
	mkdir -p $(ECO1_CHECKS)
	rm -rf $(ECO1_FROZEN)
	mkdir -p $(ECO1_FROZEN)
	cp -r rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_FROZEN)/
	for run in $(ECO1_NEW_RUNS); do \
	  log=$(CURDIR)/$(ECO1_CHECKS)/frozen_$$run.log; \
	  if ( cd $(ECO1_FROZEN) && $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) --top panay_xc_tb \
	         +test=$$run ) > $$log 2>&1 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
	    echo "eco1-bench-frozen: $$run passed on the frozen RTL"; exit 1; \
	  fi; \
	  grep -m 2 "valid changed to . at word" $$log || { echo "eco1-bench-frozen: $$run failed, but not on the word check"; exit 1; }; \
	  echo "eco1-bench-frozen: $$run failed as it must"; \
	done
