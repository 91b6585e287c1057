# ----------------------------------------------------------------------------
# enable_cycle.mk : exact cycle of the transmit enable, outside sign-off
# ----------------------------------------------------------------------------
# tb/enable_cycle_tb.sv reads CONTROL and each port's holding register by
# hierarchical reference, so it runs on the RTL only: the final netlist has
# no such names. The sign-off bench judges txN_valid at the ports.

ENABLE_DIR      := $(SIM_DIR)/enable_cycle
ENABLE_CYCLE_TB := tb/enable_cycle_tb.sv

.PHONY: enable-cycle-checks enable-cycle enable-cycle-cases

enable-cycle-checks: enable-cycle enable-cycle-cases

# The enable run (every port disabled and enabled in each core cycle of the
# calendar) and the reset run, with the checker bound beside the bench. The
# enable run must also have changed CONTROL in every core cycle.
enable-cycle:
	mkdir -p $(ENABLE_DIR)
	status=0; \
	for run in "enable +calendar_sweep" enable_reset; do \
	  name=$${run%% *}; \
	  log=$(ENABLE_DIR)/$$name.log; \
	  $(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) $(ENABLE_CYCLE_TB) \
	    --top enable_cycle_tb +test=$$run > $$log 2>&1; \
	  grep "^ERROR\|^CONTROL changes\|^ENABLE CYCLE\|^BENCH" $$log | head -n 20; \
	  if grep -q "^ENABLE CYCLE PASS" $$log && grep -q "^BENCH PASS" $$log; then \
	    echo "enable-cycle: $$name passed"; \
	  else \
	    echo "enable-cycle: $$name FAILED, log in $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# $(call enable_case,NAME,SED,MESSAGE): a copy of the RTL changed by SED must
# fail the enable run with MESSAGE.
define enable_case
	rm -rf $(ENABLE_DIR)/$(1)
	mkdir -p $(ENABLE_DIR)/$(1)
	cp -r rtl $(ENABLE_DIR)/$(1)/
	sed -i '$(2)' $(ENABLE_DIR)/$(1)/rtl/tx_port.sv
	! cmp -s rtl/tx_port.sv $(ENABLE_DIR)/$(1)/rtl/tx_port.sv
	if $(BENCH_SIM) $(addprefix $(ENABLE_DIR)/$(1)/,$(DESIGN_FILES)) $(BENCH_FILES) $(ENABLE_CYCLE_TB) \
	     --top enable_cycle_tb +test=enable +calendar_sweep > $(ENABLE_DIR)/$(1).log 2>&1 \
	   && grep -q "^ENABLE CYCLE PASS" $(ENABLE_DIR)/$(1).log; then \
	  echo "enable-cycle-cases: $(1) passed"; exit 1; \
	fi
	grep -m 3 "$(3)" $(ENABLE_DIR)/$(1).log | $(CAUGHT)
	echo "enable-cycle-cases: $(1) caught"
endef

# A tx_valid loaded one word late (on the launched calendar position) must
# fail on a change away from word 0, and a tx_valid that samples CONTROL at
# the launch edge (revision 01's behaviour) on the calendar that a write
# reaches.
enable-cycle-cases:
	mkdir -p $(ENABLE_DIR)
	$(call enable_case,late_valid,s/^    else if (holding_cal) begin$$/    else if (tx_cal) begin/,at a word other than 0)
	$(call enable_case,launch_sample,s/^      tx_valid <= holding_enable;$$/      tx_valid <= tx_enable;/,before the holding register loaded it)
