# ----------------------------------------------------------------------------
# Makefile : Panay-XC build from RTL to layout
# ----------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The locked sources in rtl/, tb/ and model/ are revision 02. Revisions 03 to
# 05 are patches in eco/, which make applies to a copy under build/rev05;
# synthesis, the layout and the sign-off read that copy (eco/rev05.mk).
REV05_SRC := build/rev05/src
RTL_FILES := $(addprefix $(REV05_SRC)/rtl/,panay_pkg.sv block_buffer.sv client_context.sv clock_divider.sv \
               clock_forward.sv clock_gate.sv clock_mux.sv csr_block.sv egress_lane.sv egress_scheduler.sv \
               ingress_writer.sv map_derive.sv map_tables.sv panay_xc.sv reset_delay.sv reset_sync.sv \
               ring_handshake_core.sv ring_node.sv rx_capture.sv rx_fifo.sv sram_2p_128x64.sv sync_2ff.sv \
               tx_port.sv)

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

DESIGN_TOP   ?= panay_xc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_TOOL  ?= openroad

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR_DIR     := build/pnr
PNR_THREADS := 8
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC     ?= $(FUNC_SDC)
PNR_COMMON  := flow/setup.tcl flow/settings/design.tcl $(PNR_SDC) $(PNR_HOOKS)

EQUIV_NETLIST   := $(PNR_DIR)/$(DESIGN_TOP).place.v
FLOW_PLACED_DEF := $(PNR_DIR)/$(DESIGN_TOP).place.def
FLOW_DEF        := $(PNR_DIR)/$(DESIGN_TOP).final.def
FLOW_NETLIST    := $(PNR_DIR)/$(DESIGN_TOP).final.v
FLOW_PICTURE    := $(PNR_DIR)/$(DESIGN_TOP).place.png $(PNR_DIR)/$(DESIGN_TOP).final.png
SPARE_CROP      := $(PNR_DIR)/$(DESIGN_TOP).spares.png

PNR_ENV = DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
          RESULTS_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
          SDC_FILES="$(PNR_SDC)" PNR_HOOKS="$(PNR_HOOKS)"

# $(call pnr_stage,SCRIPT,INPUT,LOG[,VARIABLES])
define pnr_stage
	mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) STAGE_INPUT=$(2) $(4) $(OPENROAD_EXE) -exit flow/$(1).tcl \
	  2>&1 | tee $(PNR_DIR)/logs/$(3).log > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/logs/$(3).log; exit 1; }
endef

.PHONY: ci ci-function ci-revisions ci-enable ci-sim ci-layout ci-equiv ci-early floorplan power scan_swap global_place scan_stitch spares place clock scan_order shift_hold route hold_repair leakage \
        picture check-layout check-layout-cases pnr-clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs even when an earlier one failed, so one CI run shows every
# miss; the last line counts them.
SIGNOFF_EXE    ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
CI_DIR         := build/ci
CI_STEPS       := ci-function ci-revisions ci-enable ci-sim ci-layout ci-equiv ci-early

# A bad case prints the lines that it was caught on after 'caught:', so
# that its ERROR, FAIL and MISS lines do not read as the run's own.
CAUGHT := sed 's/^/  caught: /'

# $(call run_steps,NAME,STEPS)
# A step that passes with a miss listed in signoff/pending prints an OPEN
# line for it (a project row), or the sign-off command's verdict SIGNOFF
# OPEN. The open items are printed again before the last line, which counts
# them. Under the release bars (SIGNOFF_FLAGS=--release) nothing may be
# open, and an open item fails the run.
STEPS_DIR := build/steps

define run_steps
	@passed=0; failed=0; logs=$(STEPS_DIR)/$(1); rm -rf $$logs; mkdir -p $$logs; \
	for step in $(2); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $$logs/$$step.log; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	grep -h '^\(OPEN \|SIGNOFF OPEN\)' $$logs/*.log > $$logs/open.txt; \
	open=$$(wc -l < $$logs/open.txt); \
	test $$open -eq 0 || { echo "=== open items"; cat $$logs/open.txt; }; \
	echo "$(1): $$passed passed, $$failed failed, $$open open"; \
	test $$failed -eq 0 || exit 1; \
	test $$open -eq 0 || test -z "$(findstring --release,$(SIGNOFF_FLAGS))" \
	  || { echo "$(1): nothing may be open under the release bars"; exit 1; }
endef

ci:
	$(call run_steps,ci,$(CI_STEPS))

# Bench, coverage and mutants on the RTL
ci-function: rev05-source
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The bad cases of the revision 04 and 05 benches; those of revision 03 run
# in make signoff
ci-revisions:
	$(MAKE) --no-print-directory -k eco3-bench-checks rev05-bench-checks

# Exact cycle of the transmit enable on the RTL, with its two bad cases
ci-enable: enable-cycle-checks

# Macro collision, known outputs after reset and the transmit launch check,
# each with the bad case it must catch
ci-sim: sim-checks bench-cases

# Flow through detailed placement, then the floorplan and scan check and its
# bad inputs, and the judge of the measurements' open items on its bad inputs
ci-layout: place
	$(MAKE) --no-print-directory check-layout-cases
	$(MAKE) --no-print-directory measure-open-cases

# The flow's last netlist against the RTL
ci-equiv: place
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(CI_DIR)/equiv

# Constraints and taps on the placed layout
ci-early: place
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out $(CI_DIR)/early

floorplan:    $(PNR_DIR)/1_floorplan.odb
power:        $(PNR_DIR)/2_power.odb
scan_swap:    $(PNR_DIR)/3_scan_swap.odb
global_place: $(PNR_DIR)/4_global_place.odb
scan_stitch:  $(PNR_DIR)/5_scan_stitch.odb
spares:       $(PNR_DIR)/5_spares.odb
place:        $(PNR_DIR)/6_detail_place.odb
clock:        $(PNR_DIR)/7_clock.odb
scan_order:   $(PNR_DIR)/7_scan_order.odb
shift_hold:   $(PNR_DIR)/7_shift.odb
route:        $(PNR_DIR)/8_route.odb
hold_repair:  $(PNR_DIR)/10_hold_func.odb
leakage:      $(PNR_DIR)/11_leakage.odb
picture:      $(FLOW_PICTURE) $(SPARE_CROP)

# A stage's source files count by content. Their checksums go to a stamp
# whose date moves only when one of them changes, and the stage depends on
# the stamp, so a checkout or a touch of an unchanged file redoes nothing.
STAMP_DIR := $(PNR_DIR)/stamps

# $(call content_stamp,STAGE,FILES)
define content_stamp
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,1_floorplan,$(PNR_NETLIST) $(PNR_COMMON) flow/floorplan.tcl flow/pin_order.tcl \
  flow/settings/floorplan.tcl flow/settings/scan.tcl))
$(eval $(call content_stamp,2_power,$(PNR_COMMON) flow/power.tcl flow/settings/power.tcl))
$(eval $(call content_stamp,3_scan_swap,$(PNR_COMMON) flow/scan_swap.tcl flow/settings/scan.tcl))
$(eval $(call content_stamp,4_global_place,$(PNR_COMMON) flow/place.tcl flow/settings/place.tcl))
$(eval $(call content_stamp,5_scan_stitch,$(PNR_COMMON) flow/scan_stitch.tcl flow/scan_common.tcl \
  flow/settings/scan.tcl))
$(eval $(call content_stamp,5_spares,$(PNR_COMMON) flow/spares.tcl flow/settings/spares.tcl))
$(eval $(call content_stamp,6_detail_place,$(PNR_COMMON) flow/place.tcl flow/tie_cells.tcl flow/settings/place.tcl \
  flow/settings/power.tcl))
$(eval $(call content_stamp,7_clock,$(PNR_COMMON) flow/clock.tcl flow/clock_common.tcl flow/slack_recovery.tcl \
  flow/settings/clock.tcl flow/settings/place.tcl))
$(eval $(call content_stamp,7_scan_order,$(PNR_COMMON) flow/scan_order.tcl flow/scan_common.tcl \
  flow/settings/scan.tcl))
$(eval $(call content_stamp,7_shift,$(PNR_COMMON) $(SHIFT_SDC) flow/shift_hold.tcl flow/clock_common.tcl \
  flow/settings/clock.tcl))
$(eval $(call content_stamp,8_route,$(PNR_COMMON) flow/route.tcl flow/slack_recovery.tcl flow/settings/route.tcl \
  flow/settings/place.tcl))
$(eval $(call content_stamp,9_hold_shift,$(PNR_COMMON) $(SHIFT_SDC) flow/hold_repair.tcl flow/routed_common.tcl flow/settings/route.tcl))
$(eval $(call content_stamp,10_hold_func,$(PNR_COMMON) flow/hold_repair.tcl flow/routed_common.tcl flow/settings/route.tcl))
$(eval $(call content_stamp,11_leakage,$(PNR_COMMON) $(SHIFT_SDC) flow/leakage.tcl flow/routed_common.tcl \
  flow/settings/leakage.tcl flow/settings/route.tcl flow/settings/spares.tcl))

$(PNR_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.md5
	$(call pnr_stage,floorplan,$(PNR_NETLIST),1_floorplan)

$(PNR_DIR)/2_power.odb: $(PNR_DIR)/1_floorplan.odb $(STAMP_DIR)/2_power.md5
	$(call pnr_stage,power,$<,2_power)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_power.odb $(STAMP_DIR)/3_scan_swap.md5
	$(call pnr_stage,scan_swap,$<,3_scan_swap)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_scan_swap.odb $(STAMP_DIR)/4_global_place.md5
	$(call pnr_stage,place,$<,4_global_place,PLACE_STEP=global)

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/5_spares.odb $(STAMP_DIR)/5_scan_stitch.md5
	$(call pnr_stage,scan_stitch,$<,5_scan_stitch)

$(PNR_DIR)/5_spares.odb: $(PNR_DIR)/4_global_place.odb $(STAMP_DIR)/5_spares.md5
	$(call pnr_stage,spares,$<,5_spares)

$(PNR_DIR)/6_detail_place.odb: $(PNR_DIR)/5_scan_stitch.odb $(STAMP_DIR)/6_detail_place.md5
	$(call pnr_stage,place,$<,6_detail_place,PLACE_STEP=detail)

$(FLOW_PLACED_DEF) $(EQUIV_NETLIST): $(PNR_DIR)/6_detail_place.odb ;

$(PNR_DIR)/7_clock.odb: $(PNR_DIR)/6_detail_place.odb $(STAMP_DIR)/7_clock.md5
	$(call pnr_stage,clock,$<,7_clock)

# Scan chains reordered along the built tree
$(PNR_DIR)/7_scan_order.odb: $(PNR_DIR)/7_clock.odb $(STAMP_DIR)/7_scan_order.md5
	$(call pnr_stage,scan_order,$<,7_scan_order)

# Hold in scan shift, with the shift SDC
$(PNR_DIR)/7_shift.odb: $(PNR_DIR)/7_scan_order.odb $(STAMP_DIR)/7_shift.md5
	$(call pnr_stage,shift_hold,$<,7_shift,SDC_FILES="$(SHIFT_SDC)")

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_shift.odb $(STAMP_DIR)/8_route.md5
	$(call pnr_stage,route,$<,8_route)

# Hold at the fast corner alone, on the routed database: first with the
# shift SDC, then with the functional SDC.
HOLD_CORNERS := FF

$(PNR_DIR)/9_hold_shift.odb: $(PNR_DIR)/8_route.odb $(STAMP_DIR)/9_hold_shift.md5
	$(call pnr_stage,hold_repair,$<,9_hold_shift,HOLD_STAGE=9_hold_shift HOLD_FINAL=0 PNR_CORNERS="$(HOLD_CORNERS)" SDC_FILES="$(SHIFT_SDC)")

$(PNR_DIR)/10_hold_func.odb: $(PNR_DIR)/9_hold_shift.odb $(STAMP_DIR)/10_hold_func.md5
	$(call pnr_stage,hold_repair,$<,10_hold_func,HOLD_STAGE=10_hold_func HOLD_FINAL=0 PNR_CORNERS="$(HOLD_CORNERS)")

# Slower threshold flavors where setup has room. It writes the final DEF.
$(PNR_DIR)/11_leakage.odb: $(PNR_DIR)/10_hold_func.odb $(STAMP_DIR)/11_leakage.md5
	$(call pnr_stage,leakage,$<,11_leakage)

$(FLOW_DEF) $(FLOW_NETLIST): $(PNR_DIR)/11_leakage.odb ;

# Every spare cell with its master and place, for later metal-only changes
SPARE_TABLE := $(PNR_DIR)/$(DESIGN_TOP).spares.tsv

.PHONY: spare-table
spare-table: $(SPARE_TABLE)

$(SPARE_TABLE): $(FLOW_DEF) flow/spare_table.py
	python3 flow/spare_table.py $(FLOW_DEF) $@

# A crop around one spare cluster, its cells outlined in red, 6 um of
# margin round the cluster
SPARE_CROP_CLUSTER ?= 11

$(SPARE_CROP): $(SPARE_TABLE) $(FLOW_DEF) flow/crop_picture.tcl flow/read_layout.tcl
	mkdir -p $(PNR_DIR)/logs
	area=$$(awk -F'\t' '$$5 == $(SPARE_CROP_CLUSTER) { x = $$3 + 0; y = $$4 + 0; \
	          if (n++ == 0 || x < x0) x0 = x; if (n == 1 || y < y0) y0 = y; if (x > x1) x1 = x; if (y > y1) y1 = y } \
	          END { if (n) printf "%.2f %.2f %.2f %.2f", x0 - 6, y0 - 6, x1 + 7, y1 + 7 }' $(SPARE_TABLE)); \
	  test -n "$$area" || { echo "no cluster $(SPARE_CROP_CLUSTER) in $(SPARE_TABLE)"; exit 1; }; \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FLOW_DEF) PICTURE=$@ \
	    PICTURE_AREA="$$area" MARK_CELLS="spare_$(SPARE_CROP_CLUSTER)_*" \
	    $(LAYOUT_TOOL) -no_init -exit flow/crop_picture.tcl > $(PNR_DIR)/logs/spares.picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/spares.picture.log; exit 1; }
	test -s $@.draw || { echo "spare crop: no spare cell in the crop"; exit 1; }
	mapfile -t rectangles < $@.draw; \
	  draw=(); for rectangle in "$${rectangles[@]}"; do draw+=(-draw "$$rectangle"); done; \
	  convert $@ -fill none -stroke red -strokewidth 5 "$${draw[@]}" -resize 600x -colors 32 PNG8:$(basename $@).small.png

# Pictures of the placed and the routed layout, each with a small copy
$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl flow/read_layout.tcl
	mkdir -p $(PNR_DIR)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< PICTURE=$@ \
	  $(LAYOUT_TOOL) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/$(notdir $*).picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/$(notdir $*).picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$(basename $@).small.png

# ----------------------------------------------------------------------------
# Layout check
# ----------------------------------------------------------------------------
# The check reads the layout as it stands and never rebuilds it.
check-layout:
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FLOW_PLACED_DEF) DESIGN_TOP=$(DESIGN_TOP) \
	  $(LAYOUT_TOOL) -no_init -exit flow/check_layout.tcl

# Each case damages a copy of the placed layout, and the check must fail on it.
CHECK_CASES := $(basename $(notdir $(wildcard tests/cases/layout_*.tcl)))

check-layout-cases: check-layout
	mkdir -p $(PNR_DIR)/cases
	for case in $(CHECK_CASES); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FLOW_PLACED_DEF) BAD_DEF=$(PNR_DIR)/cases/$$case.def \
	    $(LAYOUT_TOOL) -no_init -exit tests/cases/$$case.tcl > $(PNR_DIR)/cases/$$case.make.log 2>&1 \
	    || { echo "$$case: could not make the bad layout"; exit 1; }; \
	  if PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PNR_DIR)/cases/$$case.def DESIGN_TOP=$(DESIGN_TOP) \
	       $(LAYOUT_TOOL) -no_init -exit flow/check_layout.tcl > $(PNR_DIR)/cases/$$case.log 2>&1; then \
	    echo "$$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  echo "$$case: failed as it must"; grep "CHECK FAIL" $(PNR_DIR)/cases/$$case.log | head -n 3 | $(CAUGHT); \
	done

pnr-clean:
	rm -rf $(PNR_DIR)

# Pointer loop, macro read stage and lane check on the placed design
.PHONY: path-reports
path-reports: $(PNR_DIR)/6_detail_place.odb
	$(call pnr_stage,report_paths,$<,path_reports)
	grep -h "^path " $(PNR_DIR)/logs/path_reports.log

# ----------------------------------------------------------------------------
# Views, sign-off inputs and measurements
# ----------------------------------------------------------------------------
include flow/views.mk
include flow/signoff.mk
include measure/measure.mk
include tests/enable_cycle.mk
include eco/rev05.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The block is rebuilt from the revision 05 copy to GDS and its views. The
# sign-off command and the project's own checks then run on it, with the bad
# cases of the revision 03 to 05 benches. Each step runs even when an
# earlier one failed.
SIGNOFF_OUT   := build/signoff/$(DESIGN_TOP)
SIGNOFF_STEPS := signoff-run views-checks revision-netlist-checks measure measure-cases sweep \
                 enable-cycle-checks eco2-bench-checks eco3-bench-checks rev05-bench-checks

.PHONY: signoff signoff-run
signoff: $(FLOW_DEF) $(SPARE_TABLE) gds views-files picture signoff-inputs
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=

signoff-run: rev05-source
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
