# ----------------------------------------------------------------------------
# eco2_steps.mk : sign-off, own checks and views of the ECO 2 layout
# ----------------------------------------------------------------------------

ECO2_GDS          := $(ECO2_PNR)/$(DESIGN_TOP).gds
ECO2_SIGNOFF_OUT  := build/signoff/$(DESIGN_TOP)_eco2

# The base's targets run again on the ECO layout, with every output under
# build/eco2 and the views checked against the ECO's own sign-off timing.
ECO2_VIEWS_VARS   := VIEWS_DIR=$(ECO2_DIR)/views VIEWS_DEF=$(ECO2_DEF) \
                     GDS_DEF=$(ECO2_DEF) GDS_FILE=$(ECO2_GDS) \
                     SIGNOFF_TIMING=$(ECO2_SIGNOFF_OUT)/timing
ECO2_MEASURE_VARS := MEASURE_DIR=$(ECO2_DIR)/measure MEASURE_DEF=$(ECO2_DEF) \
                     MEASURE_NETLIST=$(ECO2_NETLIST) MEASURE_SPARES_USED=$(ECO2_SPARES)
ECO2_NETLIST_VARS := SCAN_NETLIST=$(ECO2_NETLIST) SCAN_DIR=$(ECO2_DIR)/scan

ECO2_SIGNOFF_STEPS := eco2-signoff-run eco2-views-checks eco2-lef-check eco2-netlist-checks eco2-equiv \
                      eco2-measure eco2-bench-checks

.PHONY: eco2-build eco2-gds eco2-signoff-run eco2-views eco2-views-files eco2-views-checks \
        eco2-lef-check eco2-netlist-checks eco2-measure

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
# Only eco2-layout writes the ECO layout. The steps below read its files as
# they stand and stop on a missing one.
# $(call eco2_files,FILES)
define eco2_files
	@for file in $(1); do \
	  test -f $$file || { echo "$@: no $$file, the ECO layout is not built (make eco2-layout)"; exit 1; }; \
	done
endef

# ECO layout, GDS, pictures and hand-off files
eco2-build: eco2-layout
	$(MAKE) --no-print-directory eco2-gds eco2-picture eco2-views-files

eco2-gds:
	$(call eco2_files,$(ECO2_DEF))
	$(MAKE) --no-print-directory gds $(ECO2_VIEWS_VARS)

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
eco2-signoff-run: eco2-source signoff-inputs
	$(call eco2_files,$(ECO2_SYNTH) $(ECO2_DEF) $(ECO2_GDS))
	$(SIGNOFF_EXE) run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The ECO layout is the block's hand-off, so make views writes its views.
# The base's views stay in build/views for the base's own checks.
views: eco2-views

eco2-views: eco2-gds eco2-views-files
	$(MAKE) --no-print-directory eco2-views-checks

eco2-views-files:
	$(call eco2_files,$(ECO2_DEF))
	$(MAKE) --no-print-directory views-files $(ECO2_VIEWS_VARS)

eco2-views-checks:
	$(call eco2_files,$(ECO2_DEF))
	$(MAKE) --no-print-directory views-checks $(ECO2_VIEWS_VARS)

# The abstract must stay release 2.0's, file for file. A copy with one pin
# moved by a grid step must fail the comparison.
ECO2_LEF := $(ECO2_DIR)/views/handoff/$(DESIGN_TOP).lef

eco2-lef-check:
	$(call eco2_files,$(ECO2_LEF) $(HANDOFF_LEF))
	cmp $(HANDOFF_LEF) $(ECO2_LEF)
	echo "eco2-lef-check: the ECO's abstract is the release 2.0 abstract"
	awk '/RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' $(ECO2_LEF) > $(ECO2_DIR)/views/moved_pin.lef
	! cmp -s $(HANDOFF_LEF) $(ECO2_DIR)/views/moved_pin.lef
	echo "eco2-lef-check: an abstract with one moved pin caught"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Scan shift and the reset run on the ECO netlist, each with its bad case.
# The chains are the base's: the ECO moves no scan pin.
eco2-netlist-checks:
	$(call eco2_files,$(ECO2_NETLIST))
	$(MAKE) --no-print-directory netlist-checks $(ECO2_NETLIST_VARS)

eco2-measure:
	$(call eco2_files,$(ECO2_DEF) $(ECO2_SPARES))
	$(MAKE) --no-print-directory measure $(ECO2_MEASURE_VARS)

# The ECO netlist against the patched RTL, in two proofs: the patched
# synthesis against the patched RTL, then the ECO netlist against that
# synthesis. A direct proof ended undecided (run r36), since the layout's
# netlist comes from the release 2.0 synthesis. The synthesized netlist is
# taken as it stands (-o), so that the ECO layout built from it stays
# current. A copy of the ECO netlist with one spare input left on its tie
# must not pass the second proof. The checker ends such a proof undecided
# (exit 2) rather than with a counterexample, since the register whose next
# state differs breaks the pairing of the registers (run r36).
ECO2_EQUIV_VARS := SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL)"

.PHONY: eco2-equiv
eco2-equiv:
	$(call eco2_files,$(ECO2_NETLIST) $(ECO2_SYNTH) $(ECO2_MOVES))
	$(MAKE) --no-print-directory -o $(ECO2_SYNTH) equiv-synth EQUIV_DIR=$(ECO2_DIR)/equiv $(ECO2_EQUIV_VARS)
	$(MAKE) --no-print-directory equiv-netlist EQUIV_DIR=$(ECO2_DIR)/equiv-layout \
	  EQUIV_GOLDEN=$(ECO2_SYNTH) EQUIV_CANDIDATE=$(ECO2_NETLIST) $(ECO2_EQUIV_VARS)
	python3 tests/cases/eco_pin_left_tied.py $(ECO2_NETLIST) $(ECO2_MOVES) $(ECO2_DIR)/equiv_pin_left_tied.v
	! cmp -s $(ECO2_NETLIST) $(ECO2_DIR)/equiv_pin_left_tied.v
	if $(MAKE) --no-print-directory equiv-netlist EQUIV_DIR=$(ECO2_DIR)/equiv-pin-left-tied \
	     EQUIV_GOLDEN=$(ECO2_SYNTH) EQUIV_CANDIDATE=$(ECO2_DIR)/equiv_pin_left_tied.v $(ECO2_EQUIV_VARS) \
	     > $(ECO2_DIR)/equiv_pin_left_tied.log 2>&1; then \
	  echo "eco2-equiv: a netlist with a spare input left on its tie passed"; exit 1; \
	fi
	grep -m 1 "Verdict" $(ECO2_DIR)/equiv_pin_left_tied.log
	echo "eco2-equiv: ECO netlist equal to the patched RTL; a spare input left on its tie not proved equal"
