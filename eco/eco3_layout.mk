# ----------------------------------------------------------------------------
# eco3_layout.mk : ECO 3 placement, routing and splice
# ----------------------------------------------------------------------------

# The logic change arrives as a table of new cells (instance, master, domain)
# and a table of pin moves in ECO 2's format. ECO3_PATCH_DIR can name another
# folder of the same two tables.

# Release 2.1's final DEF
ECO3_START      := $(ECO2_DEF)
ECO3_PNR        := $(ECO3_DIR)/pnr
ECO3_PLACED     := $(ECO3_PNR)/eco_place.def
ECO3_TABLE      := $(ECO3_PNR)/eco_place.tsv
ECO3_ROUTED     := $(ECO3_PNR)/eco_route.def
ECO3_DEF        := $(ECO3_PNR)/$(DESIGN_TOP).final.def
ECO3_NETLIST    := $(ECO3_PNR)/$(DESIGN_TOP).final.v
ECO3_THREADS    := 4
ECO3_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO3_PNR) ECO_MOVES=$(ECO3_MOVES)

# The sign-off configuration's goal for added cells. The placement counts
# its refill cells against it too, although sign-off leaves fill out.
ECO3_CELL_LIMIT := $(shell awk '/^figure *= *"cells_added"/ { found = 1 } found && /^max/ { print $$3; exit }' $(ECO3_CONFIG))

.PHONY: eco3-place eco3-layout eco3-timing eco3-timing-placed eco3-picture eco3-layout-cases

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# New cells go into fill and decap sites near the pins that they join. The
# session writes the placed DEF with the pin moves made, the placement table
# and its report. The stamp holds the patch folder, so that a change of
# folder places again.
ECO3_STAMP := $(ECO3_PNR)/patch_folder.txt

eco3-place: $(ECO3_PLACED) eco3-timing-placed
	cat $(ECO3_PNR)/eco_place.rpt

$(ECO3_STAMP): FORCE
	mkdir -p $(@D)
	echo '$(ECO3_PATCH_DIR)' | cmp -s - $@ || echo '$(ECO3_PATCH_DIR)' > $@

$(ECO3_PLACED): $(ECO3_START) $(ECO3_CELLS) $(ECO3_MOVES) $(ECO3_STAMP) $(ECO3_CONFIG) \
                flow/eco_place.tcl flow/eco_moves.tcl flow/read_layout.tcl flow/settings/eco.tcl
	test -n "$(ECO3_CELL_LIMIT)" || { echo "eco3-place: no cells_added goal in $(ECO3_CONFIG)"; exit 1; }
	mkdir -p $(ECO3_PNR)/logs
	$(ECO3_ENV) LAYOUT_DEF=$(ECO3_START) ECO_CELLS=$(ECO3_CELLS) ECO_TAG=eco3 ECO_CELL_LIMIT=$(ECO3_CELL_LIMIT) \
	  $(OPENROAD_EXE) -threads $(ECO3_THREADS) -exit flow/eco_place.tcl > $(ECO3_PNR)/logs/eco_place.log 2>&1 \
	  || { tail -n 20 $(ECO3_PNR)/logs/eco_place.log; exit 1; }

$(ECO3_TABLE): $(ECO3_PLACED) ;

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------
# Setup and hold through the new cells at SS and FF in both modes: on
# placement estimates before routing and on extracted wires after it.
ECO3_TIMING_DIR  := $(ECO3_PNR)/timing
ECO3_TIMING_RUNS := SS-func SS-shift FF-func FF-shift
ECO3_SDC_func    := $(FUNC_SDC)
ECO3_SDC_shift   := $(SHIFT_SDC)

# $(call eco3_timing_run,DEF,PARASITICS,CORNER-MODE,REPORT,CELLS)
eco3_timing_run = PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_DEF=$(1) MEASURE_PARASITICS=$(2) \
  MEASURE_THREADS=$(ECO3_THREADS) MEASURE_CORNER=$(word 1,$(subst -, ,$(3))) \
  MEASURE_MODE=$(word 2,$(subst -, ,$(3))) MEASURE_SDC="$(ECO3_SDC_$(word 2,$(subst -, ,$(3))))" \
  MEASURE_REPORT=$(4) ECO_CELLS=$(5) $(OPENROAD_EXE) -exit flow/eco_timing.tcl > $(basename $(4)).log 2>&1

# $(call eco3_timing,DEF,PARASITICS,CORNER-MODE,REPORT)
define eco3_timing
	mkdir -p $(ECO3_TIMING_DIR)
	$(call eco3_timing_run,$(1),$(2),$(3),$(4),$(ECO3_CELLS)) \
	  || { test -s $(4) && cat $(4) || tail -n 20 $(basename $(4)).log; exit 1; }
	grep '^worst\|^cells on' $(4)
endef

eco3-timing-placed: $(foreach run,$(ECO3_TIMING_RUNS),$(ECO3_TIMING_DIR)/placed_$(run).rpt)
eco3-timing: $(foreach run,$(ECO3_TIMING_RUNS),$(ECO3_TIMING_DIR)/routed_$(run).rpt)

$(ECO3_TIMING_DIR)/placed_%.rpt: $(ECO3_PLACED) $(FUNC_SDC) $(SHIFT_SDC) flow/eco_timing.tcl measure/session.tcl
	$(call eco3_timing,$(ECO3_PLACED),placement,$*,$@)

$(ECO3_TIMING_DIR)/routed_%.rpt: $(ECO3_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/eco_timing.tcl measure/session.tcl
	$(call eco3_timing,$(ECO3_DEF),extracted,$*,$@)

# ----------------------------------------------------------------------------
# Routing, splice and netlist
# ----------------------------------------------------------------------------
# The new and changed nets route on M2 up to the lowest top layer that leaves
# no violation, every other net held as special wires. Only a run that ends
# on the router's violations tries the next layer.
ECO3_ROUTE_TOPS := M4 M5 M6 M7

eco3-layout: $(ECO3_DEF) $(ECO3_NETLIST)

$(ECO3_ROUTED): $(ECO3_PLACED) $(ECO3_MOVES) flow/eco_route.tcl flow/eco_moves.tcl flow/read_layout.tcl \
                flow/settings/eco.tcl
	rm -f $(ECO3_PNR)/eco_route.layers
	for top in $(ECO3_ROUTE_TOPS); do \
	  log=$(ECO3_PNR)/logs/eco_route_$$top.log; \
	  if $(ECO3_ENV) LAYOUT_DEF=$(ECO3_PLACED) ECO_MOVED=1 ECO_ROUTE_LAYERS="M2 $$top" \
	       $(OPENROAD_EXE) -threads $(ECO3_THREADS) -exit flow/eco_route.tcl > $$log 2>&1; then \
	    echo "M2 $$top" > $(ECO3_PNR)/eco_route.layers; \
	    echo "eco3 route: no violation on M2 to $$top"; \
	    exit 0; \
	  fi; \
	  grep -q "ECO ROUTE FAIL: the router left" $$log || { tail -n 20 $$log; exit 1; }; \
	  grep "ECO ROUTE FAIL" $$log; \
	done; \
	echo "eco3 route: violations left up to $(lastword $(ECO3_ROUTE_TOPS))"; exit 1

$(ECO3_DEF): $(ECO3_ROUTED) $(ECO3_START) $(ECO3_TABLE) flow/eco_splice.py
	python3 flow/eco_splice.py $(ECO3_START) $(ECO3_ROUTED) $(ECO3_PNR)/eco_route.nets $@.new --placement $(ECO3_TABLE)
	mv $@.new $@

$(ECO3_NETLIST): $(ECO3_DEF) $(ECO3_MOVES) flow/eco_write.tcl flow/eco_moves.tcl flow/read_layout.tcl
	$(ECO3_ENV) LAYOUT_DEF=$(ECO3_DEF) ECO_NETLIST=$@ $(OPENROAD_EXE) -exit flow/eco_write.tcl \
	  > $(ECO3_PNR)/logs/eco_write.log 2>&1 || { tail -n 20 $(ECO3_PNR)/logs/eco_write.log; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The routed layout, and a crop round the new cells with their outlines in
# red and the wires of the new and changed nets in cyan. The layout names
# the new registers with escaped brackets, as the base's.
ECO3_PICTURE := $(ECO3_PNR)/$(DESIGN_TOP).final.png
ECO3_CROP    := $(ECO3_PNR)/$(DESIGN_TOP).crop.png
ECO3_MARKED  := $(ECO3_PNR)/new_cells.txt

eco3-picture: $(ECO3_PICTURE) $(ECO3_CROP)

$(ECO3_PICTURE): $(ECO3_DEF) flow/picture.tcl flow/read_layout.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< PICTURE=$@ \
	  $(LAYOUT_TOOL) -no_init -exit flow/picture.tcl > $(ECO3_PNR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO3_PNR)/logs/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$(basename $@).small.png

$(ECO3_CROP): $(ECO3_DEF) $(ECO3_TABLE) flow/crop_picture.tcl flow/read_layout.tcl
	awk -F'\t' '$$1 == "new" { print $$2 }' $(ECO3_TABLE) | sed 's/\[/\\[/g; s/\]/\\]/g' > $(ECO3_MARKED)
	area=$$(awk -F'\t' '$$1 == "new" { x = $$4 + 0; y = $$5 + 0; \
	          if (n++ == 0 || x < x0) x0 = x; if (n == 1 || y < y0) y0 = y; if (x > x1) x1 = x; if (y > y1) y1 = y } \
	          END { if (n) printf "%.2f %.2f %.2f %.2f", x0 - 4, y0 - 4, x1 + 6, y1 + 5 }' $(ECO3_TABLE)); \
	  test -n "$$area" || { echo "no new cell in $(ECO3_TABLE)"; exit 1; }; \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ECO3_DEF) PICTURE=$@ PICTURE_AREA="$$area" \
	    MARK_CELLS= MARK_FILE=$(ECO3_MARKED) MARK_SHAPES=$(ECO3_PNR)/eco_route.shapes \
	    $(LAYOUT_TOOL) -no_init -exit flow/crop_picture.tcl > $(ECO3_PNR)/logs/crop.log 2>&1 \
	  || { tail -n 20 $(ECO3_PNR)/logs/crop.log; exit 1; }
	test "$$(wc -l < $@.draw)" -eq "$$(wc -l < $(ECO3_MARKED))" || { echo "eco3 crop: not every new cell is outlined"; exit 1; }
	$(call eco_crop_marks,2,3,900x)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each step must stop on its case: the placement on a limit of one cell
# fewer than it adds, the splice on a routed DEF with one other component
# moved by a site, the netlist on a pin that the moves put on another net,
# and the timing on a new cell that the layout lacks.
ECO3_CASES := $(ECO3_DIR)/cases

eco3-layout-cases: $(ECO3_DEF) $(ECO3_TABLE)
	rm -rf $(ECO3_CASES)
	mkdir -p $(ECO3_CASES)
	added=$$(awk -F'\t' '$$1 == "new" || $$1 == "refill"' $(ECO3_TABLE) | wc -l); \
	if $(ECO3_ENV) RESULTS_DIR=$(ECO3_CASES)/limit LAYOUT_DEF=$(ECO3_START) ECO_CELLS=$(ECO3_CELLS) ECO_TAG=eco3 \
	     ECO_CELL_LIMIT=$$((added - 1)) $(OPENROAD_EXE) -threads $(ECO3_THREADS) -exit flow/eco_place.tcl \
	     > $(ECO3_CASES)/limit.log 2>&1; then \
	  echo "eco3-layout-cases: a placement over the cell limit passed"; exit 1; \
	fi
	grep "ECO PLACE FAIL: .* more than the limit" $(ECO3_CASES)/limit.log
	awk '!done && /^    - .* PLACED \( / { match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9) + 54; \
	       $$0 = substr($$0, 1, RSTART + 8) x substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
	  $(ECO3_ROUTED) > $(ECO3_CASES)/moved.def
	! cmp -s $(ECO3_ROUTED) $(ECO3_CASES)/moved.def
	if python3 flow/eco_splice.py $(ECO3_START) $(ECO3_CASES)/moved.def $(ECO3_PNR)/eco_route.nets \
	     $(ECO3_CASES)/moved_splice.def --placement $(ECO3_TABLE) > $(ECO3_CASES)/moved.log 2>&1; then \
	  echo "eco3-layout-cases: a routed DEF with a moved component passed the splice"; exit 1; \
	fi
	grep "ECO SPLICE FAIL: component .* differs" $(ECO3_CASES)/moved.log
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$1 !~ /^#/ && $$1 != "instance" && $$3 != "-" { $$4 = $$3; done = 1 } { print }' \
	  $(ECO3_MOVES) > $(ECO3_CASES)/wrong_net.tsv
	! cmp -s $(ECO3_MOVES) $(ECO3_CASES)/wrong_net.tsv
	if $(ECO3_ENV) LAYOUT_DEF=$(ECO3_DEF) ECO_MOVES=$(ECO3_CASES)/wrong_net.tsv ECO_NETLIST=$(ECO3_CASES)/wrong_net.v \
	     $(OPENROAD_EXE) -exit flow/eco_write.tcl > $(ECO3_CASES)/wrong_net.log 2>&1; then \
	  echo "eco3-layout-cases: a pin on the wrong net passed the netlist check"; exit 1; \
	fi
	grep -m 1 "ECO WRITE FAIL: .* is not on" $(ECO3_CASES)/wrong_net.log
	{ cat $(ECO3_CELLS); printf 'u_missing_cell\tINVx1_ASAP7_75t_R\tnone\n'; } > $(ECO3_CASES)/missing_cell.tsv
	if $(call eco3_timing_run,$(ECO3_PLACED),placement,SS-func,$(ECO3_CASES)/missing_cell.rpt,$(ECO3_CASES)/missing_cell.tsv); then \
	  echo "eco3-layout-cases: the timing passed a cell that the layout lacks"; exit 1; \
	fi
	grep "FAIL eco_timing .* no cell u_missing_cell" $(ECO3_CASES)/missing_cell.rpt
	echo "eco3-layout-cases: cell limit, moved component, wrong net and missing cell caught"
