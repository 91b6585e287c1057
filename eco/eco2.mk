# ----------------------------------------------------------------------------
# eco2.mk : ECO 2 on the release 2.0 layout
# ----------------------------------------------------------------------------

ECO2_DIR    := build/eco2
ECO2_SRC    := $(ECO2_DIR)/src
ECO2_PATCH  := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_CONFIG := signoff/$(DESIGN_TOP)_eco2.toml
ECO2_RUNS   := core_drop

include eco/eco_steps.mk

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The locked RTL, model and bench are copied and patched under build/, and
# the copy's design file names the copied files.
$(eval $(call eco_source,eco2,ECO2))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The base's script and settings on the copied RTL. Its netlist is the
# reference of the patch and the ECO's synthesized netlist for sign-off.
ECO2_SYNTH_DIR := $(ECO2_DIR)/syn
ECO2_SYNTH     := $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).synth.v
ECO2_RTL       := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)

# The rule stands only in the calling make, since the synthesis make names
# the same file through its own rule.
ifneq ($(SYNTH_DIR),$(ECO2_SYNTH_DIR))
$(ECO2_SYNTH): eco/rtl.patch $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk | $(ECO2_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL)"
endif

# ----------------------------------------------------------------------------
# Patch from spare cells
# ----------------------------------------------------------------------------
# Functional mode holds scan_en at 0, and scan rewires the scan outputs. The
# hash seed is fixed, since the search walks sets of nets and must repeat.
ECO2_PATCH_DIR := $(ECO2_DIR)/patch
ECO2_MOVES     := $(ECO2_PATCH_DIR)/moves.tsv

.PHONY: eco2-patch
eco2-patch: $(ECO2_MOVES)

$(ECO2_MOVES): $(FLOW_NETLIST) $(FLOW_DEF) $(SPARE_TABLE) $(ECO2_SYNTH) flow/eco_spares.py flow/eco_netlist.py
	mkdir -p $(@D)
	PYTHONHASHSEED=0 python3 flow/eco_spares.py --layout $(FLOW_NETLIST) --layout-def $(FLOW_DEF) --changed $(ECO2_SYNTH) \
	  --spares $(SPARE_TABLE) --liberty $(SYNTH_LIBS) --hold scan_en=0 --ignore 'scan_out*' --tag eco2 \
	  --moves $@.new --table $(ECO2_PATCH_DIR)/spares.tsv --report $(ECO2_PATCH_DIR)/patch.rpt \
	  > $(ECO2_PATCH_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO2_PATCH_DIR)/patch.log; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The pins move on the release 2.0 final DEF, the changed nets are routed with
# every other wire held, and their wiring is spliced into that DEF, which is
# otherwise kept line for line.
ECO2_PNR     := $(ECO2_DIR)/pnr
ECO2_ROUTED  := $(ECO2_PNR)/eco_route.def
ECO2_DEF     := $(ECO2_PNR)/$(DESIGN_TOP).final.def
ECO2_NETLIST := $(ECO2_PNR)/$(DESIGN_TOP).final.v
ECO2_SPARES  := $(ECO2_PNR)/$(DESIGN_TOP).spares.tsv
ECO2_THREADS := 4
ECO2_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO2_PNR) ECO_MOVES=$(ECO2_MOVES)

.PHONY: eco2-layout
eco2-layout: $(ECO2_DEF) $(ECO2_NETLIST) $(ECO2_SPARES)

$(ECO2_ROUTED): $(ECO2_MOVES) $(FLOW_DEF) flow/eco_route.tcl flow/read_layout.tcl flow/settings/eco.tcl
	mkdir -p $(ECO2_PNR)/logs
	$(ECO2_ENV) LAYOUT_DEF=$(FLOW_DEF) $(OPENROAD_EXE) -threads $(ECO2_THREADS) -exit flow/eco_route.tcl \
	  > $(ECO2_PNR)/logs/eco_route.log 2>&1 || { tail -n 20 $(ECO2_PNR)/logs/eco_route.log; exit 1; }

$(ECO2_DEF): $(ECO2_ROUTED) $(FLOW_DEF) flow/eco_splice.py
	python3 flow/eco_splice.py $(FLOW_DEF) $(ECO2_ROUTED) $(ECO2_PNR)/eco_route.nets $@.new
	mv $@.new $@

$(ECO2_NETLIST): $(ECO2_DEF) $(ECO2_MOVES) flow/eco_write.tcl flow/read_layout.tcl
	$(ECO2_ENV) LAYOUT_DEF=$(ECO2_DEF) ECO_NETLIST=$@ $(OPENROAD_EXE) -exit flow/eco_write.tcl \
	  > $(ECO2_PNR)/logs/eco_write.log 2>&1 || { tail -n 20 $(ECO2_PNR)/logs/eco_write.log; exit 1; }

$(ECO2_SPARES): $(ECO2_MOVES)
	cp $(ECO2_PATCH_DIR)/spares.tsv $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The routed ECO layout, and a crop round the used spares with their outlines
# in red and the wires of the changed nets in cyan
ECO2_PICTURE := $(ECO2_PNR)/$(DESIGN_TOP).final.png
ECO2_CROP    := $(ECO2_PNR)/$(DESIGN_TOP).crop.png

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE) $(ECO2_CROP)

$(ECO2_PICTURE): $(ECO2_DEF) flow/picture.tcl flow/read_layout.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< PICTURE=$@ \
	  $(LAYOUT_TOOL) -no_init -exit flow/picture.tcl > $(ECO2_PNR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR)/logs/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$(basename $@).small.png

$(ECO2_CROP): $(ECO2_DEF) $(ECO2_SPARES) flow/crop_picture.tcl flow/read_layout.tcl
	area=$$(awk -F'\t' '$$6 == "yes" { x = $$3 + 0; y = $$4 + 0; \
	          if (n++ == 0 || x < x0) x0 = x; if (n == 1 || y < y0) y0 = y; if (x > x1) x1 = x; if (y > y1) y1 = y } \
	          END { if (n) printf "%.2f %.2f %.2f %.2f", x0 - 12, y0 - 12, x1 + 13, y1 + 13 }' $(ECO2_SPARES)); \
	  test -n "$$area" || { echo "no used spare in $(ECO2_SPARES)"; exit 1; }; \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ECO2_DEF) PICTURE=$@ PICTURE_AREA="$$area" \
	    MARK_CELLS="$$(awk -F'\t' '$$6 == "yes" { print $$1 }' $(ECO2_SPARES) | tr '\n' ' ')" \
	    MARK_SHAPES=$(ECO2_PNR)/eco_route.shapes \
	    $(LAYOUT_TOOL) -no_init -exit flow/crop_picture.tcl > $(ECO2_PNR)/logs/crop.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR)/logs/crop.log; exit 1; }
	test -s $@.draw || { echo "eco2 crop: no used spare in the crop"; exit 1; }
	$(call eco_crop_marks,3,5,600x)
include eco/eco2_bench.mk
include eco/eco2_steps.mk
