# ----------------------------------------------------------------------------
# eco3_steps.mk : sign-off, own checks and views of the ECO 3 layout
# ----------------------------------------------------------------------------

ECO3_SPARES       := $(ECO3_PNR)/$(DESIGN_TOP).spares.tsv
ECO3_CHAINS       := $(ECO3_PNR)/scan_chains.rpt
ECO3_NETLIST_VARS := SCAN_NETLIST=$(ECO3_NETLIST) SCAN_CHAINS=$(ECO3_CHAINS) SCAN_DIR=$(ECO3_DIR)/scan

ECO3_SIGNOFF_STEPS := eco3-signoff-run eco3-views-checks eco3-lef-check eco3-netlist-checks eco3-equiv \
                      eco3-measure eco3-bench-checks eco3-logic-checks eco3-layout-cases eco3-timing

$(eval $(call eco_steps,eco3,ECO3))

.PHONY: eco3-netlist-checks eco3-equiv

# The ECO 3 layout is the hand-off of release 2.2.
views: eco3-views

# The patch's spare table and chain report go with the layout built from it.
$(ECO3_SPARES): $(ECO3_MOVES)
	mkdir -p $(@D)
	cp $(ECO3_PATCH_SPARES) $@

$(ECO3_CHAINS): $(ECO3_MOVES)
	mkdir -p $(@D)
	cp $(ECO3_PATCH_CHAINS) $@

eco3-layout: $(ECO3_SPARES) $(ECO3_CHAINS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Scan shift on the ECO netlist at the new chain lengths, and the reset run
# of revision 04, each with its bad case.
eco3-netlist-checks:
	$(call eco_files,$(ECO3_NETLIST) $(ECO3_CHAINS))
	$(MAKE) --no-print-directory scan-shift-cases $(ECO3_NETLIST_VARS)
	$(MAKE) --no-print-directory eco3-reset-known-netlist $(ECO3_NETLIST_VARS)

# The ECO netlist against the patched RTL, in two proofs as for ECO 2: the
# patched synthesis against the patched RTL, then the ECO netlist against
# that synthesis. The logic checks prove the patch netlist before layout,
# with its wrong connection caught.
eco3-equiv:
	$(call eco_files,$(ECO3_NETLIST) $(ECO3_SYNTH))
	$(MAKE) --no-print-directory -o $(ECO3_SYNTH) equiv-synth EQUIV_DIR=$(ECO3_DIR)/equiv \
	  SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL)"
	$(MAKE) --no-print-directory equiv-netlist EQUIV_DIR=$(ECO3_DIR)/equiv-layout \
	  EQUIV_CANDIDATE=$(ECO3_NETLIST) $(ECO3_EQUIV_VARS)
	echo "eco3-equiv: ECO netlist equal to the patched RTL"
