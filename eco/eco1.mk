# ----------------------------------------------------------------------------
# eco1.mk : ECO 1 on the release 1.1 layout
# ----------------------------------------------------------------------------

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCH  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_CONFIG := signoff/$(DESIGN_TOP)_eco1.toml

.PHONY: eco1-source eco1-layout

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen RTL, model and bench are copied and patched under build/, and
# the copy's design file names the copied files.
eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): design.json $(ECO1_PATCH) $(wildcard rtl/*.sv tb/* model/*.sv) eco/eco1.mk eco/design_copy.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCH); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1-source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_copy.py $(ECO1_SRC)/design.json $@ $(ECO1_SRC)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as the base, on the copied RTL. Its netlist is
# the reference of the patch and the ECO's files.synth.
ECO1_SYNTH_DIR := $(ECO1_DIR)/syn
ECO1_SYNTH     := $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).synth.v
ECO1_RTL       := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

# The rule stands only in the calling make: the synthesis make names the same
# file through its own rule. The copy is only ordered before synthesis, so a
# change of the bench alone does not synthesize again.
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_SYNTH): eco/rtl.patch $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk | $(ECO1_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)"
endif

# ----------------------------------------------------------------------------
# Patch of the layout's netlist
# ----------------------------------------------------------------------------
# Functional mode holds scan_en at 0, and scan rewires the scan outputs.
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_PATCH_TCL := $(ECO1_PATCH_DIR)/patch.tcl

.PHONY: eco1-patch
eco1-patch: $(ECO1_PATCH_TCL)

$(ECO1_PATCH_TCL): $(FLOW_NETLIST) $(FLOW_DEF) $(ECO1_SYNTH) $(SCAN_CHAINS) flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py --layout $(FLOW_NETLIST) --layout-def $(FLOW_DEF) --changed $(ECO1_SYNTH) \
	  --liberty $(SYNTH_LIBS) --hold scan_en=0 --ignore 'scan_out*' --tag eco1 \
	  --chain-report $(SCAN_CHAINS) --chain-report-out $(ECO1_PATCH_DIR)/scan_chains.rpt \
	  --tcl $@ --report $(ECO1_PATCH_DIR)/patch.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The patch, then hold repair in shift and in func, each on the routed
# database with the fast corner alone, as the base's routed repair. Start
# cells stay locked.
ECO1_PNR     := $(ECO1_DIR)/pnr
ECO1_DEF     := $(ECO1_PNR)/$(DESIGN_TOP).final.def
ECO1_NETLIST := $(ECO1_PNR)/$(DESIGN_TOP).final.v
ECO1_CHAINS  := $(ECO1_PNR)/reports/scan_chains.rpt
ECO1_LAYOUT  := flow/eco_layout.tcl flow/routed_common.tcl $(PNR_COMMON) flow/settings/route.tcl

# $(call eco1_stage,INPUT,STAGE,VARIABLES)
define eco1_stage
	mkdir -p $(ECO1_PNR)/logs
	$(PNR_ENV) RESULTS_DIR=$(ECO1_PNR) STAGE_INPUT=$(1) ECO_STAGE=$(2) ECO_TAG=eco1 \
	  PNR_CORNERS="$(HOLD_CORNERS)" $(3) $(OPENROAD_EXE) -exit flow/eco_layout.tcl \
	  2>&1 | tee $(ECO1_PNR)/logs/$(2).log > /dev/null \
	  || { tail -n 20 $(ECO1_PNR)/logs/$(2).log; exit 1; }
endef

.PHONY: eco1-layout
eco1-layout: $(ECO1_DEF) $(ECO1_CHAINS)

$(ECO1_PNR)/11_eco1_patch.odb: $(PNR_DIR)/10_hold_func.odb $(ECO1_PATCH_TCL) $(ECO1_LAYOUT)
	$(call eco1_stage,$<,11_eco1_patch,ECO_STEP=patch ECO_FINAL=0 ECO_PATCH=$(ECO1_PATCH_TCL))

$(ECO1_PNR)/12_eco1_hold_shift.odb: $(ECO1_PNR)/11_eco1_patch.odb $(ECO1_LAYOUT) $(SHIFT_SDC)
	$(call eco1_stage,$<,12_eco1_hold_shift,ECO_STEP=repair ECO_FINAL=0 SDC_FILES="$(SHIFT_SDC)")

$(ECO1_PNR)/13_eco1_hold_func.odb: $(ECO1_PNR)/12_eco1_hold_shift.odb $(ECO1_LAYOUT)
	$(call eco1_stage,$<,13_eco1_hold_func,ECO_STEP=repair ECO_FINAL=1)

$(ECO1_DEF) $(ECO1_NETLIST): $(ECO1_PNR)/13_eco1_hold_func.odb ;

# The chains of the base, with the patch's new registers
$(ECO1_CHAINS): $(ECO1_PATCH_TCL)
	mkdir -p $(@D)
	cp $(ECO1_PATCH_DIR)/scan_chains.rpt $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The routed ECO layout, and a crop around port 0's new cells with their
# outlines drawn in red
ECO1_PICTURE := $(ECO1_PNR)/$(DESIGN_TOP).final.png
ECO1_CROP    := $(ECO1_PNR)/$(DESIGN_TOP).crop.png
ECO1_MARKED  := eco1_cell* *.holding_enable*
ECO1_AREA    := 37 91 52 112

.PHONY: eco1-picture
eco1-picture: $(ECO1_PICTURE) $(ECO1_CROP)

$(ECO1_PICTURE): $(ECO1_DEF) flow/picture.tcl flow/read_layout.tcl
	mkdir -p $(ECO1_PNR)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< PICTURE=$@ \
	  $(LAYOUT_TOOL) -no_init -exit flow/picture.tcl > $(ECO1_PNR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO1_PNR)/logs/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$(basename $@).small.png

$(ECO1_CROP): $(ECO1_DEF) flow/eco_picture.tcl flow/read_layout.tcl
	mkdir -p $(ECO1_PNR)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< PICTURE=$@ \
	  PICTURE_AREA="$(ECO1_AREA)" MARK_CELLS="$(ECO1_MARKED)" \
	  $(LAYOUT_TOOL) -no_init -exit flow/eco_picture.tcl > $(ECO1_PNR)/logs/crop.log 2>&1 \
	  || { tail -n 20 $(ECO1_PNR)/logs/crop.log; exit 1; }
	test -s $@.draw || { echo "eco1-picture: no marked cell in the crop"; exit 1; }
	mapfile -t rectangles < $@.draw; \
	  draw=(); for rectangle in "$${rectangles[@]}"; do draw+=(-draw "$$rectangle"); done; \
	  convert $@ -fill none -stroke red -strokewidth 5 "$${draw[@]}" -resize 600x -colors 32 PNG8:$(basename $@).small.png

include eco/eco1_bench.mk
include eco/eco1_steps.mk
