# ----------------------------------------------------------------------------
# measure.mk : measurements on the routed layout
# ----------------------------------------------------------------------------

# MEASURE_PARASITICS is extracted for a routed layout, or placement for a
# placed one. MEASURE_SDC is the functional mode's, which every step reads,
# and the clock slew is also measured with MEASURE_SHIFT_SDC.
MEASURE_DIR        ?= build/measure
MEASURE_DEF        ?= $(FLOW_DEF)
MEASURE_NETLIST    ?= $(FLOW_NETLIST)
MEASURE_PARASITICS ?= extracted
MEASURE_SDC        ?= $(FUNC_SDC)
MEASURE_SHIFT_SDC  ?= $(SHIFT_SDC)
MEASURE_FLOORPLAN  ?= flow/settings/floorplan.tcl
MEASURE_SPARES_USED ?=
MEASURE_PENDING    ?= signoff/pending
MEASURE_THREADS    := 4
HOLD_CELL_LIMIT    ?= 2500
PLACED_CELL_LIMIT  ?= 55000
TIE_CELL_LIMIT     ?= 100
LEAKAGE_LIMIT_MW   ?= 0.0953
LEAKAGE_CORNERS    := TT SS
MEASURE_CORNERS    := SS FF
SLEW_CORNERS       := SS TT FF
SLEW_MODES         := func shift

MODE_SDC_func  = $(MEASURE_SDC)
MODE_SDC_shift = $(MEASURE_SHIFT_SDC)

MEASURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_DEF=$(MEASURE_DEF) \
              MEASURE_PARASITICS=$(MEASURE_PARASITICS) \
              MEASURE_FLOORPLAN=$(MEASURE_FLOORPLAN) MEASURE_THREADS=$(MEASURE_THREADS) \
              HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) PLACED_CELL_LIMIT=$(PLACED_CELL_LIMIT) \
              TIE_CELL_LIMIT=$(TIE_CELL_LIMIT) MEASURE_SPARES_USED=$(MEASURE_SPARES_USED) \
              DESIGN_TOP=$(DESIGN_TOP) MEASURE_NETLIST=$(MEASURE_NETLIST) \
              LEAKAGE_LIMIT_MW=$(LEAKAGE_LIMIT_MW) LEAKAGE_LIMIT_CORNER=$(firstword $(LEAKAGE_CORNERS))

# $(call measure_run,SCRIPT,REPORT[,CORNER[,MODE]])
# A run passes when the script exits cleanly and its report says PASS. A
# complete report that misses passes as open only where MEASURE_PENDING
# lists each miss with its figure under the report's name, and prints an
# OPEN line for each (measure/open_items.py); a report that could not
# measure always fails.
define measure_run
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/$(2).rpt
	@if $(MEASURE_ENV) MEASURE_CORNER=$(3) MEASURE_MODE=$(or $(4),func) \
	     MEASURE_SDC="$(MODE_SDC_$(or $(4),func))" MEASURE_REPORT=$(MEASURE_DIR)/$(2).rpt \
	     $(OPENROAD_EXE) -exit measure/$(1).tcl > $(MEASURE_DIR)/$(2).log 2>&1 \
	     && grep -q '^PASS' $(MEASURE_DIR)/$(2).rpt; then \
	  cat $(MEASURE_DIR)/$(2).rpt; \
	else \
	  if test -s $(MEASURE_DIR)/$(2).rpt; then cat $(MEASURE_DIR)/$(2).rpt; \
	  else tail -n 20 $(MEASURE_DIR)/$(2).log; fi; \
	  python3 measure/open_items.py report $(MEASURE_PENDING) $(MEASURE_DIR)/$(2).rpt; \
	fi
endef

RECEIVE_RUNS  := $(addprefix measure-receive-,$(MEASURE_CORNERS))
TRANSMIT_RUNS := $(addprefix measure-transmit-,$(MEASURE_CORNERS))
SLEW_RUNS     := $(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),measure-slew-$(corner)-$(mode)))
LEAKAGE_RUNS  := $(addprefix measure-leakage-,$(LEAKAGE_CORNERS))
MEASURE_STEPS := measure-receive measure-transmit measure-trees measure-slew \
                 measure-slvt measure-outline measure-cells measure-spares measure-leakage \
                 measure-rows

.PHONY: measure measure-cases measure-open-cases $(MEASURE_STEPS) $(RECEIVE_RUNS) $(TRANSMIT_RUNS) $(SLEW_RUNS) \
        $(LEAKAGE_RUNS)

# ----------------------------------------------------------------------------
# All measurements
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one misses, and make fails if any
# missed a target that MEASURE_PENDING does not list. The last step fails on
# a project row of that list under which no report misses.
measure:
	$(MAKE) --no-print-directory -k $(MEASURE_STEPS)

measure-rows:
	@python3 measure/open_items.py rows $(MEASURE_PENDING) $(MEASURE_DIR)

measure-receive: $(RECEIVE_RUNS)
measure-transmit: $(TRANSMIT_RUNS)
measure-slew: $(SLEW_RUNS)
measure-leakage: $(LEAKAGE_RUNS)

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

# Placed and hold cells against the cell targets
measure-cells:
	$(call measure_run,added_cells,added_cells)

# Spare clusters: reach, share of the placed cells and pins
measure-spares:
	$(call measure_run,spares,spares)

# Standard-cell leakage of the final netlist. LEAKAGE_LIMIT_MW binds at the
# first corner and is 80% of release 1.2's 0.1192 mW there.
$(LEAKAGE_RUNS): measure-leakage-%:
	$(call measure_run,leakage,leakage_$*,$*)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case script writes into its own folder a bad copy of the layout
# (bad.def) or of the netlist (bad.v), an extra SDC for each mode (extra.sdc,
# extra_shift.sdc), a frozen floorplan (floorplan.tcl) or a table of used
# spares (spares_used.tsv), and prints the
# report line that its step must miss or fail on. The second word of the case
# name is the step. Cases move and add cells without routing them, so they
# are timed on placement estimates. The cases list no open items, so every
# miss fails. The report lines that a case misses on are printed after
# 'caught:'.
MEASURE_CASES := $(basename $(notdir $(wildcard tests/cases/measure_*.tcl)))

measure-cases: measure-open-cases
	@for case in $(MEASURE_CASES); do \
	  dir=$(MEASURE_DIR)/cases/$$case; \
	  step=$$(echo $$case | cut -d_ -f2); \
	  rm -rf $$dir; mkdir -p $$dir; : > $$dir/none.pending; \
	  $(MEASURE_ENV) MEASURE_REPORT=$$dir/case.rpt CASE_DIR=$$dir \
	    $(OPENROAD_EXE) -exit tests/cases/$$case.tcl > $$dir/case.log 2>&1 \
	    || { echo "$$case: could not make the bad input"; tail -n 20 $$dir/case.log; exit 1; }; \
	  expected=$$(sed -n 's/^expected miss: //p' $$dir/case.log); \
	  test -n "$$expected" || { echo "$$case: names no expected miss"; exit 1; }; \
	  def=$(MEASURE_DEF); test -e $$dir/bad.def && def=$$dir/bad.def; \
	  netlist=$(MEASURE_NETLIST); test -e $$dir/bad.v && netlist=$$dir/bad.v; \
	  sdc="$(MEASURE_SDC)"; test -e $$dir/extra.sdc && sdc="$$sdc $$dir/extra.sdc"; \
	  shift_sdc="$(MEASURE_SHIFT_SDC)"; test -e $$dir/extra_shift.sdc && shift_sdc="$$shift_sdc $$dir/extra_shift.sdc"; \
	  floorplan=$(MEASURE_FLOORPLAN); test -e $$dir/floorplan.tcl && floorplan=$$dir/floorplan.tcl; \
	  used=$(MEASURE_SPARES_USED); test -e $$dir/spares_used.tsv && used=$$dir/spares_used.tsv; \
	  if $(MAKE) --no-print-directory -k measure-$$step MEASURE_DIR=$$dir MEASURE_DEF=$$def \
	       MEASURE_NETLIST=$$netlist \
	       MEASURE_PARASITICS=placement MEASURE_SDC="$$sdc" MEASURE_SHIFT_SDC="$$shift_sdc" \
	       MEASURE_FLOORPLAN=$$floorplan MEASURE_SPARES_USED=$$used \
	       MEASURE_PENDING=$$dir/none.pending > $$dir/measure.log 2>&1; then \
	    echo "$$case: measure-$$step passed a bad input"; exit 1; \
	  fi; \
	  grep -h "^\(MISS\|FAIL\).*$$expected" $$dir/*.rpt | $(CAUGHT) \
	    || { echo "$$case: measure-$$step failed, but not on '$$expected'"; exit 1; }; \
	  echo "$$case: measure-$$step failed as it must"; \
	done

# The judge of open items on made-up reports and lists: a miss of another
# item, a changed figure, a report that could not measure or is cut short, a
# miss count that disagrees, an empty list, and rows under which nothing
# misses must each fail; the listed miss must pass as open.
measure-open-cases:
	@python3 tests/open_items_cases.py $(MEASURE_DIR)/open_cases

# ----------------------------------------------------------------------------
# Origin of the added cells
# ----------------------------------------------------------------------------
# Lists the instances of every stage database, then times a sample of hold
# endpoints under each stage's own timer and compares it with sign-off at FF.
# Each hold stage is stage:mode and each timer is folder:timer:database:corners.
# DIAGNOSIS_FLOW=r17 takes the stages and timers of the release 1.1 baseline.
DIAGNOSIS_DIR    ?= build/diagnosis
DIAGNOSIS_PNR    ?= $(PNR_DIR)
DIAGNOSIS_TIMING ?= $(SIGNOFF_OUT)/timing
DIAGNOSIS_FLOW   ?= current

DIAGNOSIS_STAGES_current      := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch \
                                 6_detail_place 7_clock 7_scan_order 7_shift 8_route \
                                 9_hold_shift 10_hold_func
DIAGNOSIS_HOLD_STAGES_current := 7_clock:func 7_shift:shift 8_route:func \
                                 9_hold_shift:shift 10_hold_func:func
DIAGNOSIS_TIMERS_current      := placement:placement:7_shift:SS global_route:global_route:8_route:SS \
                                 eco:spef:8_route:FF eco_final:spef:10_hold_func:FF

DIAGNOSIS_STAGES_r17          := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch \
                                 6_detail_place 7_clock 7_shift 8_route 9_eco_func 10_eco_shift
DIAGNOSIS_HOLD_STAGES_r17     := 7_clock:func 7_shift:shift 8_route:func \
                                 9_eco_func:func 10_eco_shift:shift
DIAGNOSIS_TIMERS_r17          := placement:placement:7_shift:SS global_route:global_route:8_route:SS \
                                 eco:eco:8_route:SS,FF spef:spef:8_route:FF \
                                 eco_final:eco:10_eco_shift:SS,FF spef_final:spef:10_eco_shift:FF

DIAGNOSIS_STAGES      ?= $(DIAGNOSIS_STAGES_$(DIAGNOSIS_FLOW))
DIAGNOSIS_HOLD_STAGES ?= $(DIAGNOSIS_HOLD_STAGES_$(DIAGNOSIS_FLOW))
DIAGNOSIS_TIMERS      ?= $(DIAGNOSIS_TIMERS_$(DIAGNOSIS_FLOW))
DIAGNOSIS_ENV = DIAGNOSIS_STAGES="$(DIAGNOSIS_STAGES)" DIAGNOSIS_TIMERS="$(DIAGNOSIS_TIMERS)" \
                DIAGNOSIS_HOLD_STAGES="$(DIAGNOSIS_HOLD_STAGES)"

.PHONY: cell-diagnosis
cell-diagnosis:
	mkdir -p $(DIAGNOSIS_DIR)
	for stage in $(DIAGNOSIS_STAGES); do \
	  STAGE_ODB=$(DIAGNOSIS_PNR)/$$stage.odb STAGE_CELLS=$(DIAGNOSIS_DIR)/$$stage.cells \
	    $(OPENROAD_EXE) -exit measure/stage_cells.tcl > $(DIAGNOSIS_DIR)/$$stage.log 2>&1 || exit 1; \
	done
	$(DIAGNOSIS_ENV) python3 measure/cell_diagnosis.py sample $(DIAGNOSIS_TIMING) $(DIAGNOSIS_DIR)
	for timer in $(DIAGNOSIS_TIMERS); do \
	  IFS=: read folder kind database corners <<< "$$timer"; \
	  for mode in func shift; do \
	    dir=$(DIAGNOSIS_DIR)/$$folder/$$mode; mkdir -p $$dir; \
	    sdc="$(FUNC_SDC)"; test $$mode = shift && sdc="$(SHIFT_SDC)"; \
	    $(PNR_ENV) RESULTS_DIR=$$dir PNR_THREADS=$(MEASURE_THREADS) SDC_FILES="$$sdc" \
	      PNR_CORNERS="$${corners/,/ }" STAGE_INPUT=$(DIAGNOSIS_PNR)/$$database.odb \
	      STAGE_TIMER=$$kind STAGE_MODE=$$mode STAGE_ENDPOINTS=$(DIAGNOSIS_DIR)/endpoints_$$mode.txt \
	      STAGE_SLACK=$$dir/slack.txt $(OPENROAD_EXE) -exit measure/stage_slack.tcl > $$dir/log 2>&1 \
	      || { tail -n 20 $$dir/log; exit 1; }; \
	  done; \
	done
	$(DIAGNOSIS_ENV) python3 measure/cell_diagnosis.py cells $(SYNTH_NETLIST) $(DIAGNOSIS_DIR) | tee $(DIAGNOSIS_DIR)/cells.rpt
	$(DIAGNOSIS_ENV) python3 measure/cell_diagnosis.py timers $(DIAGNOSIS_TIMING) $(DIAGNOSIS_DIR) | tee $(DIAGNOSIS_DIR)/timers.rpt
