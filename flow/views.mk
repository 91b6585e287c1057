# ----------------------------------------------------------------------------
# views.mk : GDS and hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_DIR     := build/views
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
HANDOFF_SDC     := $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
MODEL_SDC       := $(VIEWS_DIR)/model/$(DESIGN_TOP)_func.sdc

views: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC)

VIEWS_SESSION := flow/views_setup.tcl flow/settings/design.tcl
VIEWS_THREADS := 4

# $(call views_session,SCRIPT,LOG[,VARIABLES])
define views_session
	mkdir -p $(@D) $(VIEWS_LOG_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_THREADS=$(VIEWS_THREADS) VIEW_FILE=$@ $(3) $(OPENROAD_EXE) -exit flow/views_$(1).tcl \
	  > $(VIEWS_LOG_DIR)/$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOG_DIR)/$(2).log; exit 1; }
endef

$(HANDOFF_LEF): $(VIEWS_DEF) $(VIEWS_SESSION) flow/views_abstract.tcl
	$(call views_session,abstract,abstract)

$(HANDOFF_NETLIST): $(VIEWS_DEF) $(VIEWS_SESSION) flow/views_netlist.tcl
	$(call views_session,netlist,netlist)

$(HANDOFF_SPEF): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(VIEWS_DEF) $(VIEWS_SESSION) \
                 flow/views_parasitics.tcl $(PLATFORM_DIR)/rcx_patterns.rules
	$(call views_session,parasitics,parasitics_$*,VIEWS_CORNER=$* RC_MODEL=$(RC_MODEL_$*))

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, since with several corners
# loaded the fast model takes the slow clock-to-output. The driving cells are
# left out of the SDC, or the clock port's driver would count into every arc
# and flatter hold at the top.
$(MODEL_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $^ > $@

ifeq ($(MODEL_PARASITICS),extracted)
$(HANDOFF_LIB): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef
MODEL_SPEF = $(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef
endif

$(HANDOFF_LIB): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DEF) $(VIEWS_SESSION) \
                flow/views_model.tcl $(MODEL_SDC)
	$(call views_session,model,model_$*,VIEWS_CORNER=$* MODEL_SDC=$(MODEL_SDC) MODEL_SPEF=$(MODEL_SPEF))

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# The committed files are joined in the order that every tool reads them.
define join_sdc
	mkdir -p $(@D)
	{ echo "# $(notdir $@): $^"; cat $^; } > $@
endef

$(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc: $(FUNC_SDC)
	$(join_sdc)

$(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc: $(SHIFT_SDC)
	$(join_sdc)
