# ----------------------------------------------------------------------------
# measure.mk : measurements on the routed layout
# ----------------------------------------------------------------------------

# MEASURE_PARASITICS is extracted for a routed layout, or placement for a
# placed one. MEASURE_SDC is the functional mode's, which every step reads,
# and the clock slew is also measured with MEASURE_SHIFT_SDC.
MEASURE_DIR        ?= build/measure
MEASURE_DEF        ?= $(FLOW_DEF)
MEASURE_PARASITICS ?= extracted
MEASURE_SDC        ?= $(FUNC_SDC)
MEASURE_SHIFT_SDC  ?= $(SHIFT_SDC)
MEASURE_FLOORPLAN  ?= flow/settings/floorplan.tcl
MEASURE_THREADS    := 4
MEASURE_CORNERS    := SS FF
SLEW_CORNERS       := SS TT FF
SLEW_MODES         := func shift

MODE_SDC_func  = $(MEASURE_SDC)
MODE_SDC_shift = $(MEASURE_SHIFT_SDC)

MEASURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_DEF=$(MEASURE_DEF) \
              MEASURE_PARASITICS=$(MEASURE_PARASITICS) \
              MEASURE_FLOORPLAN=$(MEASURE_FLOORPLAN) MEASURE_THREADS=$(MEASURE_THREADS)

# $(call measure_run,SCRIPT,REPORT[,CORNER[,MODE]])
# A run passes only when the script exits cleanly and its report says PASS.
define measure_run
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/$(2).rpt
	@$(MEASURE_ENV) MEASURE_CORNER=$(3) MEASURE_MODE=$(or $(4),func) \
	  MEASURE_SDC="$(MODE_SDC_$(or $(4),func))" MEASURE_REPORT=$(MEASURE_DIR)/$(2).rpt \
	  $(OPENROAD_EXE) -exit measure/$(1).tcl > $(MEASURE_DIR)/$(2).log 2>&1 \
	  || { test -s $(MEASURE_DIR)/$(2).rpt && cat $(MEASURE_DIR)/$(2).rpt \
	       || tail -n 20 $(MEASURE_DIR)/$(2).log; exit 1; }
	@cat $(MEASURE_DIR)/$(2).rpt
	@grep -q '^PASS' $(MEASURE_DIR)/$(2).rpt
endef

RECEIVE_RUNS  := $(addprefix measure-receive-,$(MEASURE_CORNERS))
TRANSMIT_RUNS := $(addprefix measure-transmit-,$(MEASURE_CORNERS))
SLEW_RUNS     := $(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),measure-slew-$(corner)-$(mode)))
MEASURE_STEPS := measure-receive measure-transmit measure-trees measure-slew \
                 measure-slvt measure-outline

.PHONY: measure measure-cases $(MEASURE_STEPS) $(RECEIVE_RUNS) $(TRANSMIT_RUNS) $(SLEW_RUNS)

# ----------------------------------------------------------------------------
# All measurements
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one misses, and make fails if any did.
measure:
	$(MAKE) --no-print-directory -k $(MEASURE_STEPS)

measure-receive: $(RECEIVE_RUNS)
measure-transmit: $(TRANSMIT_RUNS)
measure-slew: $(SLEW_RUNS)

$(RECEIVE_RUNS): measure-receive-%:
	$(call measure_run,receive_spread,receive_spread_$*,$*)

$(TRANSMIT_RUNS): measure-transmit-%:
	$(call measure_run,transmit_window,transmit_window_$*,$*)

measure-trees:
	$(call measure_run,clock_trees,clock_trees_SS,SS)

# Every clock tree pin at each corner and mode; measure-slew-SS-func is one.
$(SLEW_RUNS): measure-slew-%:
	$(call measure_run,clock_slew,clock_slew_$(subst -,_,$*),$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

measure-slvt:
	$(call measure_run,slvt_share,slvt_share)

measure-outline:
	$(call measure_run,outline,outline)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case script writes into its own folder a bad copy of the layout
# (bad.def), an extra SDC for each mode (extra.sdc, extra_shift.sdc) or a
# frozen floorplan (floorplan.tcl), and prints the report line that its step
# must miss or fail on. The second word of the case name is the step. Cases
# move and add cells without routing them, so they are timed on placement
# estimates.
MEASURE_CASES := $(basename $(notdir $(wildcard tests/cases/measure_*.tcl)))

measure-cases:
	for case in $(MEASURE_CASES); do \
	  dir=$(MEASURE_DIR)/cases/$$case; \
	  step=$$(echo $$case | cut -d_ -f2); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  $(MEASURE_ENV) MEASURE_REPORT=$$dir/case.rpt CASE_DIR=$$dir \
	    $(OPENROAD_EXE) -exit tests/cases/$$case.tcl > $$dir/case.log 2>&1 \
	    || { echo "$$case: could not make the bad input"; tail -n 20 $$dir/case.log; exit 1; }; \
	  expected=$$(sed -n 's/^expected miss: //p' $$dir/case.log); \
	  test -n "$$expected" || { echo "$$case: names no expected miss"; exit 1; }; \
	  def=$(MEASURE_DEF); test -e $$dir/bad.def && def=$$dir/bad.def; \
	  sdc="$(MEASURE_SDC)"; test -e $$dir/extra.sdc && sdc="$$sdc $$dir/extra.sdc"; \
	  shift_sdc="$(MEASURE_SHIFT_SDC)"; test -e $$dir/extra_shift.sdc && shift_sdc="$$shift_sdc $$dir/extra_shift.sdc"; \
	  floorplan=$(MEASURE_FLOORPLAN); test -e $$dir/floorplan.tcl && floorplan=$$dir/floorplan.tcl; \
	  if $(MAKE) --no-print-directory -k measure-$$step MEASURE_DIR=$$dir MEASURE_DEF=$$def \
	       MEASURE_PARASITICS=placement MEASURE_SDC="$$sdc" MEASURE_SHIFT_SDC="$$shift_sdc" \
	       MEASURE_FLOORPLAN=$$floorplan \
	       > $$dir/measure.log 2>&1; then \
	    echo "$$case: measure-$$step passed a bad input"; exit 1; \
	  fi; \
	  grep -h "^\(MISS\|FAIL\).*$$expected" $$dir/*.rpt \
	    || { echo "$$case: measure-$$step failed, but not on '$$expected'"; exit 1; }; \
	  echo "$$case: measure-$$step failed as it must"; \
	done
