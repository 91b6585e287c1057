# ----------------------------------------------------------------------------
# eco_steps.mk : patched copy, sign-off run and checks of an ECO
# ----------------------------------------------------------------------------

# The locked RTL, model and bench are copied and patched under build/, and
# the copy's design file names the copied files and adds the ECO's runs.
# $(call eco_source,NAME,PREFIX) with PREFIX_SRC, PREFIX_PATCH, PREFIX_DESIGN
# and PREFIX_RUNS set
define eco_source
.PHONY: $(1)-source
$(1)-source: $$($(2)_DESIGN)

$$($(2)_DESIGN): design.json $$($(2)_PATCH) $$(wildcard rtl/*.sv tb/* model/*.sv) eco/$(1).mk eco/design_copy.py
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp -r rtl tb model design.json $$($(2)_SRC)/
	for patch in $$($(2)_PATCH); do \
	  patch -s -p1 -d $$($(2)_SRC) < $$$$patch || { echo "$(1)-source: $$$$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_copy.py $$($(2)_SRC)/design.json $$@ $$($(2)_SRC) $$($(2)_RUNS)
endef

# The base's targets run again on an ECO layout, with every output under the
# ECO's folder and the views checked against the ECO's own sign-off timing.
# Only the ECO's layout target writes its layout; these steps read its files
# as they stand and stop on a missing one.
# $(call eco_steps,NAME,PREFIX) with PREFIX_DIR, PREFIX_PNR, PREFIX_DEF,
# PREFIX_NETLIST, PREFIX_SPARES, PREFIX_SYNTH and PREFIX_CONFIG set
define eco_steps
$(2)_GDS          := $$($(2)_PNR)/$$(DESIGN_TOP).gds
$(2)_SIGNOFF_OUT  := build/signoff/$$(DESIGN_TOP)_$(1)
$(2)_VIEWS_VARS   := VIEWS_DIR=$$($(2)_DIR)/views VIEWS_DEF=$$($(2)_DEF) \
                     GDS_DEF=$$($(2)_DEF) GDS_FILE=$$($(2)_GDS) \
                     SIGNOFF_TIMING=$$($(2)_SIGNOFF_OUT)/timing
$(2)_MEASURE_VARS := MEASURE_DIR=$$($(2)_DIR)/measure MEASURE_DEF=$$($(2)_DEF) \
                     MEASURE_NETLIST=$$($(2)_NETLIST) MEASURE_SPARES_USED=$$($(2)_SPARES)
$(2)_LEF          := $$($(2)_DIR)/views/handoff/$$(DESIGN_TOP).lef

.PHONY: $(1)-build $(1)-gds $(1)-signoff-run $(1)-views $(1)-views-files $(1)-views-checks \
        $(1)-lef-check $(1)-measure

$(1)-build: $(1)-layout
	$$(MAKE) --no-print-directory $(1)-gds $(1)-picture $(1)-views-files

$(1)-gds:
	$$(call eco_files,$$($(2)_DEF))
	$$(MAKE) --no-print-directory gds $$($(2)_VIEWS_VARS)

$(1)-signoff-run: $(1)-source signoff-inputs
	$$(call eco_files,$$($(2)_SYNTH) $$($(2)_DEF) $$($(2)_GDS))
	$$(SIGNOFF_EXE) run $$($(2)_CONFIG) --out $$($(2)_SIGNOFF_OUT) $$(SIGNOFF_FLAGS)

$(1)-views: $(1)-gds $(1)-views-files
	$$(MAKE) --no-print-directory $(1)-views-checks

$(1)-views-files:
	$$(call eco_files,$$($(2)_DEF))
	$$(MAKE) --no-print-directory views-files $$($(2)_VIEWS_VARS)

$(1)-views-checks:
	$$(call eco_files,$$($(2)_DEF))
	$$(MAKE) --no-print-directory views-checks $$($(2)_VIEWS_VARS)

# The abstract must stay release 2.0's, file for file. A copy with one pin
# moved by a grid step must fail the comparison.
$(1)-lef-check:
	$$(call eco_files,$$($(2)_LEF) $$(HANDOFF_LEF))
	cmp $$(HANDOFF_LEF) $$($(2)_LEF)
	echo "$(1)-lef-check: the ECO's abstract is the release 2.0 abstract"
	awk '/RECT/ && !done { $$$$2 = $$$$2 + 0.001; done = 1 } { print }' $$($(2)_LEF) > $$($(2)_DIR)/views/moved_pin.lef
	! cmp -s $$(HANDOFF_LEF) $$($(2)_DIR)/views/moved_pin.lef
	echo "$(1)-lef-check: an abstract with one moved pin caught"

$(1)-measure:
	$$(call eco_files,$$($(2)_DEF) $$($(2)_SPARES))
	$$(MAKE) --no-print-directory measure $$($(2)_MEASURE_VARS)
endef

# $(call eco_files,FILES)
define eco_files
	@for file in $(1); do \
	  test -f $$file || { echo "$@: no $$file, the ECO layout is not built"; exit 1; }; \
	done
endef

# Cell outlines in red and wires in cyan on a crop picture, from the files
# that the crop script writes beside it
# $(call eco_crop_marks,WIRE_WIDTH,CELL_WIDTH,SIZE)
define eco_crop_marks
mapfile -t rectangles < $@.draw; mapfile -t wires < $@.wires.draw; \
  cells=(); for rectangle in "$${rectangles[@]}"; do cells+=(-draw "$$rectangle"); done; \
  lines=(); for wire in "$${wires[@]}"; do lines+=(-draw "$$wire"); done; \
  convert $@ -fill none -stroke cyan -strokewidth $(1) "$${lines[@]}" \
    -stroke red -strokewidth $(2) "$${cells[@]}" -resize $(3) -colors 32 PNG8:$(basename $@).small.png
endef
