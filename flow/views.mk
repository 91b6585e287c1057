# ----------------------------------------------------------------------------
# views.mk : GDS and hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_DIR     ?= build/views
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs

.PHONY: gds gds-cases views

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
FLOW_GDS := $(PNR_DIR)/$(DESIGN_TOP).gds
GDS_DEF  ?= $(FLOW_DEF)
GDS_FILE ?= $(FLOW_GDS)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_VTS      := L R SL

GDS_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VIEWS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,$(VIEWS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout of the register file, so it stays an empty cell and
# is checked at its LEF pins.
GDS_BLACK_BOXES := fakeregfile_128x64

# $(call merge_gds,DEF,GDS,LEFS,CELLS,LOG)
define merge_gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(1) --top $(DESIGN_TOP) --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(3)) $(addprefix --gds ,$(4)) \
	  --black-box '$(GDS_BLACK_BOXES)' --output $(2) > $(5) 2>&1
endef

gds: $(GDS_FILE)

$(GDS_FILE): $(GDS_DEF) flow/gds.py
	mkdir -p $(@D) $(VIEWS_LOG_DIR)
	$(call merge_gds,$<,$@,$(GDS_LEFS),$(GDS_CELLS),$(VIEWS_LOG_DIR)/gds.log) \
	  || { tail -n 20 $(VIEWS_LOG_DIR)/gds.log; exit 1; }
	grep -v "^Warning" $(VIEWS_LOG_DIR)/gds.log

# Each case leaves out one input, and the merge must stop on it: the
# technology LEF, whose vias are otherwise lost with a warning only, and the
# layouts of one threshold flavour.
GDS_CASES_DIR := $(VIEWS_DIR)/cases

gds-cases: $(GDS_DEF) flow/gds.py
	mkdir -p $(GDS_CASES_DIR)
	if $(call merge_gds,$<,$(GDS_CASES_DIR)/no_tech_lef.gds,$(filter-out %_tech_1x_201209.lef,$(GDS_LEFS)),$(GDS_CELLS),$(GDS_CASES_DIR)/no_tech_lef.log); then \
	  echo "no_tech_lef: the merge passed without the technology LEF"; exit 1; \
	fi
	grep "GDS FAIL: vias" $(GDS_CASES_DIR)/no_tech_lef.log
	if $(call merge_gds,$<,$(GDS_CASES_DIR)/no_slvt_cells.gds,$(GDS_LEFS),$(filter-out %_SL_220121a.gds,$(GDS_CELLS)),$(GDS_CASES_DIR)/no_slvt_cells.log); then \
	  echo "no_slvt_cells: the merge passed without the SLVT layouts"; exit 1; \
	fi
	grep -o "GDS FAIL: [0-9]* cells have no layout" $(GDS_CASES_DIR)/no_slvt_cells.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF_DIR   ?= $(VIEWS_DIR)/handoff
VIEWS_DEF     ?= $(FLOW_DEF)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

# The kit's extraction rules hold one model, which serves every corner.
RC_MODEL_SS := 0
RC_MODEL_TT := 0
RC_MODEL_FF := 0

# Timing views come from extracted parasitics. MODEL_PARASITICS=placement
# estimates the wires instead, for a trial on a layout that is not routed.
MODEL_PARASITICS ?= extracted

HANDOFF_LEF     := $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN_TOP).v
HANDOFF_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_LIB     := $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SDC     := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                     $(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))

VIEWS_CHECKS := views-abstract views-abstract-release views-timing views-model views-skew views-cases

.PHONY: views-files views-checks $(VIEWS_CHECKS)

# The files build without the sign-off run. The checks need its timing
# reports, and each runs even when another has missed. VIEWS_DIR, VIEWS_DEF,
# GDS_DEF, GDS_FILE and SIGNOFF_TIMING set on the command line take another
# layout and its sign-off run.
views: views-files
	$(MAKE) --no-print-directory views-checks

views-files: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC)

views-checks:
	$(MAKE) --no-print-directory -k $(VIEWS_CHECKS)

VIEWS_SESSION := flow/views_setup.tcl flow/views_liberty.tcl flow/settings/design.tcl
VIEWS_THREADS := 4

# $(call views_session,SCRIPT,LOG[,VARIABLES[,TOOL]])
define views_session
	mkdir -p $(@D) $(VIEWS_LOG_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_THREADS=$(VIEWS_THREADS) VIEW_FILE=$@ $(3) $(or $(4),$(OPENROAD_EXE)) -exit flow/views_$(1).tcl \
	  > $(VIEWS_LOG_DIR)/$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOG_DIR)/$(2).log; exit 1; }
endef

$(HANDOFF_LEF): $(VIEWS_DEF) $(VIEWS_SESSION) flow/views_abstract.tcl
	$(call views_session,abstract,abstract)

$(HANDOFF_NETLIST): $(VIEWS_DEF) $(VIEWS_SESSION) flow/views_netlist.tcl
	$(call views_session,netlist,netlist)

# Sign-off extracts with the open layout tool. The router's own extraction
# of the same layout and rules gave slacks up to 9 ps away from sign-off's,
# so the hand-off parasitics come from the same tool.
$(HANDOFF_SPEF): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(VIEWS_DEF) $(VIEWS_SESSION) \
                 flow/views_parasitics.tcl $(PLATFORM_DIR)/rcx_patterns.rules
	$(call views_session,parasitics,parasitics_$*,VIEWS_CORNER=$* RC_MODEL=$(RC_MODEL_$*),$(LAYOUT_TOOL) -no_init -no_splash)

# ----------------------------------------------------------------------------
# Timing sessions on the hand-off files
# ----------------------------------------------------------------------------
# The open timer reads only the hand-off netlist and SPEF with the kit's
# Liberty, as a chip team would.
TIMER_EXE            ?= sta
VIEWS_SEQUENTIAL_DIR := $(VIEWS_DIR)/liberty
VIEWS_SEQUENTIAL     := $(foreach corner,$(VIEWS_CORNERS),$(foreach vt,L R SL, \
                          $(VIEWS_SEQUENTIAL_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
VIEWS_TIMER          := flow/views_timer.tcl flow/views_liberty.tcl flow/settings/design.tcl \
                        $(HANDOFF_NETLIST) $(VIEWS_SEQUENTIAL)

# The kit's clock gates carry the CLK to GCLK falling arc only while
# "(ENA) + (!ENA * SE)" holds. OpenSTA then passes no rising edge through a
# gate whose SE is held at 1, so the copy drops that condition and nothing
# else, one line a gate.
$(VIEWS_SEQUENTIAL_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { fall = 1; print; next } \
	     fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; dropped++; next } \
	     { fall = 0; print } /^ *cell \(ICG/ { gates++ } \
	     END { if (!gates || dropped != gates) { print "dropped " dropped " conditions of " gates " gates" > "/dev/stderr"; exit 1 } }' \
	  $< > $@

# $(call timer_session,SCRIPT,LOG,VARIABLES)
define timer_session
	mkdir -p $(@D) $(VIEWS_LOG_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) VIEWS_NETLIST=$(HANDOFF_NETLIST) \
	  VIEWS_SEQUENTIAL_DIR=$(VIEWS_SEQUENTIAL_DIR) VIEW_FILE=$@ $(3) \
	  $(TIMER_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_$(1).tcl \
	  > $(VIEWS_LOG_DIR)/$(2).log 2>&1 \
	  || { grep -v '^Warning' $(VIEWS_LOG_DIR)/$(2).log | tail -n 20; exit 1; }
endef

# ----------------------------------------------------------------------------
# Constraints by mode and corner
# ----------------------------------------------------------------------------
# The committed SDCs place the ring and scan budgets with the sign-off
# command's helper, at the mean clock arrival of the built tree. The hand-off
# SDCs name instead the register clock pin nearest that mean, one SDC a
# corner, because no register of scan_clk lies within 4 ps of the mean at all
# three corners. The arrivals come from a draft that counts the budgets from
# the clock edge.
SDC_FILES_func  = $(FUNC_SDC)
SDC_FILES_shift = $(SHIFT_SDC)
CONSTRAINTS_DIR := $(VIEWS_DIR)/constraints

define mode_constraints
$(CONSTRAINTS_DIR)/draft_$(1).sdc: $(SDC_FILES_$(1)) flow/views_sdc.py
	mkdir -p $$(@D)
	python3 flow/views_sdc.py --mode $(1) --output $$@ $(SDC_FILES_$(1))

$(CONSTRAINTS_DIR)/arrivals_$(1)_%.tsv: $(CONSTRAINTS_DIR)/draft_$(1).sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef \
                                        $(VIEWS_TIMER) flow/views_arrivals.tcl
	$$(call timer_session,arrivals,arrivals_$(1)_$$*,VIEWS_CORNER=$$* VIEWS_SDC=$$< \
	  VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$*.spef)

$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.sdc: $(CONSTRAINTS_DIR)/arrivals_$(1)_%.tsv $(SDC_FILES_$(1)) flow/views_sdc.py
	mkdir -p $$(@D)
	python3 flow/views_sdc.py --mode $(1) --corner $$* --arrivals $$< --output $$@ $(SDC_FILES_$(1))

$(VIEWS_DIR)/timing/$(1)_%.tsv: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef \
                                $(VIEWS_TIMER) flow/views_timing.tcl
	$$(call timer_session,timing,timing_$(1)_$$*,VIEWS_MODE=$(1) VIEWS_CORNER=$$* VIEWS_SDC=$$< \
	  VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$*.spef)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call mode_constraints,$(mode))))

# The drafts and arrivals are kept for a look after the run.
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(CONSTRAINTS_DIR)/draft_$(mode).sdc \
              $(foreach corner,$(VIEWS_CORNERS),$(CONSTRAINTS_DIR)/arrivals_$(mode)_$(corner).tsv))

# A fresh timer with only the hand-off files must give every path group's
# worst setup and hold within 1 ps of the sign-off run's.
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/timing
VIEWS_TIMING   := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing/$(mode)_$(corner).tsv))

views-timing: $(VIEWS_TIMING) flow/views_compare.py
	python3 flow/views_compare.py --signoff $(SIGNOFF_TIMING) --log $(VIEWS_LOG_DIR)/standalone_timing.log $(VIEWS_TIMING)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, since with several corners
# loaded the fast model takes the slow clock-to-output. The driving cells are
# left out of the SDC, or the clock port's driver would count into every arc
# and flatter hold at the top.
MODEL_DIR := $(VIEWS_DIR)/model

$(MODEL_DIR)/$(DESIGN_TOP)_func_%.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_func_%.sdc
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $^ > $@

ifeq ($(MODEL_PARASITICS),extracted)
$(HANDOFF_LIB): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef
MODEL_SPEF = $(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef
endif

$(HANDOFF_LIB): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DEF) $(VIEWS_SESSION) \
                flow/views_model.tcl $(MODEL_DIR)/$(DESIGN_TOP)_func_%.sdc
	$(call views_session,model,model_$*,VIEWS_CORNER=$* MODEL_SDC=$(MODEL_DIR)/$(DESIGN_TOP)_func_$*.sdc MODEL_SPEF=$(MODEL_SPEF))

# The model and the netlist are timed from the same SDC, each in a fresh
# session, over the ports that carry a budget.
$(MODEL_DIR)/ports_%.tsv: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib flow/views_model_table.py
	python3 flow/views_model_table.py map --output $@ $<

$(MODEL_DIR)/netlist_%.tsv: $(MODEL_DIR)/ports_%.tsv $(MODEL_DIR)/$(DESIGN_TOP)_func_%.sdc \
                            $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(VIEWS_TIMER) flow/views_model_check.tcl
	$(call timer_session,model_check,model_check_netlist_$*,VIEWS_SIDE=netlist VIEWS_CORNER=$* \
	  VIEWS_SDC=$(MODEL_DIR)/$(DESIGN_TOP)_func_$*.sdc VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef \
	  VIEWS_MAP=$< VIEWS_PORTS=$(MODEL_DIR)/budgets_$*.txt)

$(MODEL_DIR)/model_%.tsv: $(MODEL_DIR)/netlist_%.tsv $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib
	$(call timer_session,model_check,model_check_model_$*,VIEWS_SIDE=model VIEWS_CORNER=$* \
	  VIEWS_SDC=$(MODEL_DIR)/$(DESIGN_TOP)_func_$*.sdc VIEWS_MODEL=$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.lib \
	  VIEWS_MAP=$(MODEL_DIR)/ports_$*.tsv VIEWS_PORTS=$(MODEL_DIR)/budgets_$*.txt)

MODEL_CHECKS := $(foreach side,netlist model,$(foreach corner,$(VIEWS_CORNERS),$(MODEL_DIR)/$(side)_$(corner).tsv))
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(MODEL_DIR)/ports_$(corner).tsv $(MODEL_DIR)/$(DESIGN_TOP)_func_$(corner).sdc)

views-model: $(MODEL_CHECKS) flow/views_model_table.py
	python3 flow/views_model_table.py table --output $(VIEWS_LOG_DIR)/model_check.rst \
	  --models $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) -- $(MODEL_CHECKS)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Pins on the layers, edges and order of the interface, obstructions over
# M1 to M9
views-abstract: $(HANDOFF_LEF)
	mkdir -p $(VIEWS_LOG_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) VIEWS_LEF=$< \
	  $(LAYOUT_TOOL) -no_init -no_splash -exit flow/views_check_abstract.tcl > $(VIEWS_LOG_DIR)/abstract_check.log 2>&1 \
	  || { grep "CHECK" $(VIEWS_LOG_DIR)/abstract_check.log; exit 1; }
	grep "CHECK\|^pins" $(VIEWS_LOG_DIR)/abstract_check.log

# The layout keeps release 2.3's abstract: the same size, and the same pins
# in the same LEF order, each with the same direction, use and shapes. The
# reference is a table of release 2.3's pins, committed with its generator;
# its signal pins equal release 1.2's table, and its supply straps are 0.4 um
# wider on the same centres. ABSTRACT_LEF set on the command line compares
# another LEF.
RELEASE_PIN_TABLE := flow/abstract/release_2_3_pins.tsv
ABSTRACT_LEF      ?= $(HANDOFF_LEF)
ABSTRACT_TABLE    := $(VIEWS_DIR)/abstract/$(DESIGN_TOP)_pins.tsv

views-abstract-release: $(ABSTRACT_LEF) $(RELEASE_PIN_TABLE) flow/views_pin_table.py flow/views_common.py
	mkdir -p $(dir $(ABSTRACT_TABLE)) $(VIEWS_LOG_DIR)
	python3 flow/views_pin_table.py write --output $(ABSTRACT_TABLE) $<
	python3 flow/views_pin_table.py compare --reference $(RELEASE_PIN_TABLE) \
	  --log $(VIEWS_LOG_DIR)/abstract_release.log $(ABSTRACT_TABLE)

# The table is remade only on request, from the hand-off LEF of release
# 2.3, which make signoff leaves in build/views/handoff:
# make views-abstract-release-table RELEASE_LEF=... The release 1.2 table,
# from the LEF of that release's ECO layout (commit eac665e), stays beside it.
.PHONY: views-abstract-release-table
views-abstract-release-table:
	test -n "$(RELEASE_LEF)" || { echo "RELEASE_LEF names no LEF of release 2.3"; exit 1; }
	mkdir -p $(dir $(RELEASE_PIN_TABLE))
	python3 flow/views_pin_table.py write --release 2.3 --output $(RELEASE_PIN_TABLE) $(RELEASE_LEF)

# ----------------------------------------------------------------------------
# Skew reports
# ----------------------------------------------------------------------------
# The receive spread and transmit window measurements run on the routed
# layout with parasitics extracted afresh and the corner's hand-off SDC. Each
# port's bits then go to a report of their own, and a port over its limit
# fails.
SKEW_DIR     := $(VIEWS_DIR)/skew
SKEW_CORNERS := SS FF
SKEW_PORTS_rx := rx0 rx1 rx2
SKEW_PORTS_tx := tx0 tx1 tx2
SKEW_REPORTS := $(foreach corner,$(SKEW_CORNERS),$(foreach port,$(SKEW_PORTS_rx) $(SKEW_PORTS_tx), \
                  $(HANDOFF_DIR)/skew/$(DESIGN_TOP)_$(port)_$(corner).rpt))

# A measurement that misses still leaves its report, and so does a port over
# its limit (exit 3). One that cannot measure leaves none and stops here.
# $(call skew_corner,KIND,CORNER,SIDE)
define skew_corner
$(SKEW_DIR)/$(1)_$(2).rpt: $(VIEWS_DEF) measure/session.tcl measure/$(1).tcl $(HANDOFF_DIR)/$(DESIGN_TOP)_func_$(2).sdc
	mkdir -p $$(@D)
	rm -f $$@
	PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_DEF=$(VIEWS_DEF) MEASURE_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_func_$(2).sdc \
	  MEASURE_PARASITICS=extracted MEASURE_FLOORPLAN=flow/settings/floorplan.tcl MEASURE_THREADS=$(VIEWS_THREADS) \
	  MEASURE_CORNER=$(2) MEASURE_REPORT=$$@ $(OPENROAD_EXE) -exit measure/$(1).tcl > $(SKEW_DIR)/$(1)_$(2).log 2>&1; \
	grep -q '^PASS\|^FAIL .*misses' $$@ 2>/dev/null || { tail -n 20 $(SKEW_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }

$(foreach port,$(SKEW_PORTS_$(3)),$(HANDOFF_DIR)/skew/$(DESIGN_TOP)_$(port)_$(2).rpt) &: $(SKEW_DIR)/$(1)_$(2).rpt flow/views_skew.py
	python3 flow/views_skew.py --report $$< --output-dir $(HANDOFF_DIR)/skew --prefix $(DESIGN_TOP) \
	  --sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_func_$(2).sdc > $(SKEW_DIR)/$(3)_$(2).summary; status=$$$$?; cat $(SKEW_DIR)/$(3)_$(2).summary; \
	  test $$$$status -eq 0 -o $$$$status -eq 3
endef
$(foreach corner,$(SKEW_CORNERS),$(eval $(call skew_corner,receive_spread,$(corner),rx)))
$(foreach corner,$(SKEW_CORNERS),$(eval $(call skew_corner,transmit_window,$(corner),tx)))

SKEW_SUMMARIES := $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/rx_$(corner).summary $(SKEW_DIR)/tx_$(corner).summary)

views-skew: $(SKEW_REPORTS)
	cat $(SKEW_SUMMARIES)
	! grep -h '^FAIL' $(SKEW_SUMMARIES) > /dev/null

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case damages a copy of one hand-off file or measurement, and the check
# must fail on it with every miss that the case prints.
VIEWS_CASES_DIR := $(VIEWS_DIR)/cases

.PHONY: views-case-abstract views-case-abstract-release views-case-skew views-case-timing views-case-model
views-cases: views-case-abstract views-case-abstract-release views-case-skew views-case-timing views-case-model

# $(call expect_misses,CASE_OUTPUT,CHECK_LOG)
define expect_misses
	sed -n 's/^expected miss: //p' $(1) | { count=0; while read -r miss; do count=$$((count + 1)); \
	  grep -E -- "$$miss" $(2) | $(CAUGHT) || { echo "$(notdir $(1)): the check failed, but not on '$$miss'"; exit 1; }; \
	  done; test $$count -gt 0 || { echo "$(notdir $(1)) names no expected miss"; exit 1; }; }
endef

views-case-abstract: $(HANDOFF_LEF) tests/cases/views_lef_damaged.py flow/views_check_abstract.tcl flow/check_common.tcl
	mkdir -p $(VIEWS_CASES_DIR)
	python3 tests/cases/views_lef_damaged.py $< $(VIEWS_CASES_DIR)/lef_damaged.lef > $(VIEWS_CASES_DIR)/lef_damaged.case
	if PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) VIEWS_LEF=$(VIEWS_CASES_DIR)/lef_damaged.lef \
	     $(LAYOUT_TOOL) -no_init -no_splash -exit flow/views_check_abstract.tcl > $(VIEWS_CASES_DIR)/lef_damaged.log 2>&1; then \
	  echo "views_lef_damaged: the check passed a bad abstract"; exit 1; \
	fi
	$(call expect_misses,$(VIEWS_CASES_DIR)/lef_damaged.case,$(VIEWS_CASES_DIR)/lef_damaged.log)
	echo "views_lef_damaged: failed as it must"

views-case-abstract-release: $(ABSTRACT_LEF) $(RELEASE_PIN_TABLE) tests/cases/views_lef_pin_moved.py \
                             flow/views_pin_table.py flow/views_common.py
	mkdir -p $(VIEWS_CASES_DIR)
	python3 tests/cases/views_lef_pin_moved.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $< \
	  $(VIEWS_CASES_DIR)/lef_pin_moved.lef > $(VIEWS_CASES_DIR)/lef_pin_moved.case
	python3 flow/views_pin_table.py write --output $(VIEWS_CASES_DIR)/lef_pin_moved.tsv $(VIEWS_CASES_DIR)/lef_pin_moved.lef
	if python3 flow/views_pin_table.py compare --reference $(RELEASE_PIN_TABLE) --log $(VIEWS_CASES_DIR)/lef_pin_moved.log \
	     $(VIEWS_CASES_DIR)/lef_pin_moved.tsv > /dev/null; then \
	  echo "views_lef_pin_moved: the comparison passed a moved pin"; exit 1; \
	fi
	$(call expect_misses,$(VIEWS_CASES_DIR)/lef_pin_moved.case,$(VIEWS_CASES_DIR)/lef_pin_moved.log)
	echo "views_lef_pin_moved: failed as it must"

views-case-skew: $(SKEW_DIR)/receive_spread_SS.rpt tests/cases/views_skew_bit_late.py flow/views_skew.py
	mkdir -p $(VIEWS_CASES_DIR)
	python3 tests/cases/views_skew_bit_late.py $< $(VIEWS_CASES_DIR)/receive_spread_SS.rpt > $(VIEWS_CASES_DIR)/skew_bit_late.case
	python3 flow/views_skew.py --report $(VIEWS_CASES_DIR)/receive_spread_SS.rpt --output-dir $(VIEWS_CASES_DIR)/skew \
	  --prefix $(DESIGN_TOP) --sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_func_SS.sdc > $(VIEWS_CASES_DIR)/skew_bit_late.log 2>&1; \
	  test $$? -eq 3 || { echo "views_skew_bit_late: the reports did not fail on the limit"; exit 1; }
	$(call expect_misses,$(VIEWS_CASES_DIR)/skew_bit_late.case,$(VIEWS_CASES_DIR)/skew_bit_late.log)
	echo "views_skew_bit_late: failed as it must"

$(VIEWS_CASES_DIR)/shift_SS.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_shift_SS.sdc tests/cases/views_sdc_reference_far.py
	mkdir -p $(@D)
	python3 tests/cases/views_sdc_reference_far.py $< $@ > $(VIEWS_CASES_DIR)/sdc_reference_far.case

$(VIEWS_CASES_DIR)/timing_shift_SS.tsv: $(VIEWS_CASES_DIR)/shift_SS.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef \
                                        $(VIEWS_TIMER) flow/views_timing.tcl
	$(call timer_session,timing,case_timing_shift_SS,VIEWS_MODE=shift VIEWS_CORNER=SS VIEWS_SDC=$< \
	  VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef)

views-case-timing: $(VIEWS_CASES_DIR)/timing_shift_SS.tsv flow/views_compare.py
	if python3 flow/views_compare.py --signoff $(SIGNOFF_TIMING) --log $(VIEWS_CASES_DIR)/sdc_reference_far.log $< \
	     > /dev/null; then \
	  echo "views_sdc_reference_far: the comparison passed a bad SDC"; exit 1; \
	fi
	$(call expect_misses,$(VIEWS_CASES_DIR)/sdc_reference_far.case,$(VIEWS_CASES_DIR)/sdc_reference_far.log)
	echo "views_sdc_reference_far: failed as it must"

$(VIEWS_CASES_DIR)/ports_SS.tsv: $(MODEL_DIR)/ports_SS.tsv tests/cases/views_model_ring_dropped.py
	mkdir -p $(@D)
	python3 tests/cases/views_model_ring_dropped.py $< $@ > $(VIEWS_CASES_DIR)/model_ring_dropped.case

$(VIEWS_CASES_DIR)/netlist_SS.tsv: $(VIEWS_CASES_DIR)/ports_SS.tsv $(MODEL_DIR)/$(DESIGN_TOP)_func_SS.sdc \
                                   $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef $(VIEWS_TIMER) flow/views_model_check.tcl
	$(call timer_session,model_check,case_model_check_netlist_SS,VIEWS_SIDE=netlist VIEWS_CORNER=SS \
	  VIEWS_SDC=$(MODEL_DIR)/$(DESIGN_TOP)_func_SS.sdc VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef \
	  VIEWS_MAP=$< VIEWS_PORTS=$(VIEWS_CASES_DIR)/budgets_SS.txt)

views-case-model: $(VIEWS_CASES_DIR)/netlist_SS.tsv $(MODEL_DIR)/model_SS.tsv flow/views_model_table.py
	if python3 flow/views_model_table.py table --output $(VIEWS_CASES_DIR)/model_ring_dropped.log \
	     --models SS=$(HANDOFF_DIR)/$(DESIGN_TOP)_SS.lib -- $(VIEWS_CASES_DIR)/netlist_SS.tsv $(MODEL_DIR)/model_SS.tsv \
	     > /dev/null; then \
	  echo "views_model_ring_dropped: the table passed a model without ring arcs"; exit 1; \
	fi
	$(call expect_misses,$(VIEWS_CASES_DIR)/model_ring_dropped.case,$(VIEWS_CASES_DIR)/model_ring_dropped.log)
	echo "views_model_ring_dropped: failed as it must"
