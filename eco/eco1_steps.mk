# ----------------------------------------------------------------------------
# eco1_steps.mk : sign-off, own checks and views of the ECO layout
# ----------------------------------------------------------------------------

ECO1_GDS          := $(ECO1_PNR)/$(DESIGN_TOP).gds
ECO1_SIGNOFF_OUT  := build/signoff/$(DESIGN_TOP)_eco1

# The base's targets run again on the ECO layout, with every output under
# build/eco1 and the views checked against the ECO's own sign-off timing.
ECO1_VIEWS_VARS   := VIEWS_DIR=$(ECO1_DIR)/views VIEWS_DEF=$(ECO1_DEF) \
                     GDS_DEF=$(ECO1_DEF) GDS_FILE=$(ECO1_GDS) \
                     SIGNOFF_TIMING=$(ECO1_SIGNOFF_OUT)/timing
ECO1_MEASURE_VARS := MEASURE_DIR=$(ECO1_DIR)/measure MEASURE_DEF=$(ECO1_DEF)
ECO1_NETLIST_VARS := SCAN_NETLIST=$(ECO1_NETLIST) SCAN_CHAINS=$(ECO1_CHAINS) \
                     SCAN_DIR=$(ECO1_DIR)/scan

ECO1_SIGNOFF_STEPS := eco1-build eco1-signoff-run eco1-views-checks eco1-lef-check eco1-netlist-checks eco1-equiv eco1-measure \
                      eco1-bench-checks

.PHONY: views eco1-build eco1-gds eco1-signoff-run eco1-views eco1-views-files eco1-views-checks \
        eco1-netlist-checks eco1-measure

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
# Only eco1-layout writes the ECO layout. The steps below read its files as
# they stand and stop on a missing one.
# $(call eco1_files,FILES)
define eco1_files
	@for file in $(1); do \
	  test -f $$file || { echo "$@: no $$file, the ECO layout is not built (make eco1-layout)"; exit 1; }; \
	done
endef

# ECO layout, GDS, pictures and hand-off files
eco1-build: eco1-layout
	$(MAKE) --no-print-directory eco1-gds eco1-picture eco1-views-files

eco1-gds:
	$(call eco1_files,$(ECO1_DEF))
	$(MAKE) --no-print-directory gds $(ECO1_VIEWS_VARS)

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
eco1-signoff-run: eco1-source signoff-inputs
	$(call eco1_files,$(ECO1_SYNTH) $(ECO1_DEF) $(ECO1_GDS))
	$(SIGNOFF_EXE) run $(ECO1_CONFIG) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The ECO layout is the block's hand-off, so make views writes its views.
# The base's views stay in build/views for the base's own checks.
views: eco1-views

eco1-views: eco1-gds eco1-views-files
	$(MAKE) --no-print-directory eco1-views-checks

eco1-views-files:
	$(call eco1_files,$(ECO1_DEF))
	$(MAKE) --no-print-directory views-files $(ECO1_VIEWS_VARS)

eco1-views-checks:
	$(call eco1_files,$(ECO1_DEF))
	$(MAKE) --no-print-directory views-checks $(ECO1_VIEWS_VARS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Scan shift and the reset run on the ECO netlist, each with its bad case
eco1-netlist-checks:
	$(call eco1_files,$(ECO1_NETLIST) $(ECO1_CHAINS))
	$(MAKE) --no-print-directory netlist-checks $(ECO1_NETLIST_VARS)

eco1-measure:
	$(call eco1_files,$(ECO1_DEF))
	$(MAKE) --no-print-directory measure $(ECO1_MEASURE_VARS)

# The ECO must leave the abstract as release 1.1 handed it over. A copy with
# one pin moved by a grid step must fail the comparison.
ECO1_LEF := $(ECO1_DIR)/views/handoff/$(DESIGN_TOP).lef

.PHONY: eco1-lef-check
eco1-lef-check:
	$(call eco1_files,$(ECO1_LEF) $(HANDOFF_LEF))
	cmp $(HANDOFF_LEF) $(ECO1_LEF)
	echo "eco1-lef-check: the ECO's abstract is the release 1.1 abstract"
	awk '/RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' $(ECO1_LEF) > $(ECO1_DIR)/views/moved_pin.lef
	! cmp -s $(HANDOFF_LEF) $(ECO1_DIR)/views/moved_pin.lef
	echo "eco1-lef-check: an abstract with one moved pin caught"

# The ECO netlist against the patched RTL, in two proofs: the patched
# synthesis against the patched RTL, then the ECO netlist against that
# synthesis. A direct proof ended undecided (run r26): the layout's netlist
# comes from the release 1.1 synthesis, and the patched synthesis's stages
# do not describe it. The synthesized netlist is taken as it stands (-o), so
# that the ECO layout built from it stays current. A copy of the ECO netlist
# with ID bit 1 taken through an AND gate must fail the second proof.
ECO1_EQUIV_VARS := SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)"

.PHONY: eco1-equiv
eco1-equiv:
	$(call eco1_files,$(ECO1_NETLIST) $(ECO1_SYNTH))
	$(MAKE) --no-print-directory -o $(ECO1_SYNTH) equiv-synth EQUIV_DIR=$(ECO1_DIR)/equiv $(ECO1_EQUIV_VARS)
	$(MAKE) --no-print-directory equiv-netlist EQUIV_DIR=$(ECO1_DIR)/equiv-layout \
	  EQUIV_GOLDEN=$(ECO1_SYNTH) EQUIV_CANDIDATE=$(ECO1_NETLIST) $(ECO1_EQUIV_VARS)
	sed 's/^ OR2x2_ASAP7_75t_R eco1_cell14 / AND2x2_ASAP7_75t_R eco1_cell14 /' $(ECO1_NETLIST) > $(ECO1_DIR)/equiv_bad_id.v
	! cmp -s $(ECO1_NETLIST) $(ECO1_DIR)/equiv_bad_id.v
	if $(MAKE) --no-print-directory equiv-netlist EQUIV_DIR=$(ECO1_DIR)/equiv-bad-id \
	     EQUIV_GOLDEN=$(ECO1_SYNTH) EQUIV_CANDIDATE=$(ECO1_DIR)/equiv_bad_id.v $(ECO1_EQUIV_VARS) \
	     > $(ECO1_DIR)/equiv_bad_id.log 2>&1; then \
	  echo "eco1-equiv: a netlist with ID bit 1 through an AND gate passed"; exit 1; \
	fi
	grep -m 1 "Verdict" $(ECO1_DIR)/equiv_bad_id.log
	echo "eco1-equiv: ECO netlist equal to the patched RTL; a wrong ID gate caught"
