# ----------------------------------------------------------------------------
# eco2_steps.mk : sign-off, own checks and views of the ECO 2 layout
# ----------------------------------------------------------------------------

ECO2_NETLIST_VARS := SCAN_NETLIST=$(ECO2_NETLIST) SCAN_DIR=$(ECO2_DIR)/scan

ECO2_SIGNOFF_STEPS := eco2-signoff-run eco2-views-checks eco2-lef-check eco2-netlist-checks eco2-equiv \
                      eco2-measure eco2-bench-checks

$(eval $(call eco_steps,eco2,ECO2))

.PHONY: eco2-netlist-checks

# The ECO layout is the hand-off of release 2.1. The base's views stay in
# build/views for the base's own checks.
views: eco2-views

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Scan shift and the reset run on the ECO netlist, each with its bad case.
# The chains are the base's: the ECO moves no scan pin.
eco2-netlist-checks:
	$(call eco_files,$(ECO2_NETLIST))
	$(MAKE) --no-print-directory netlist-checks $(ECO2_NETLIST_VARS)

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
	$(call eco_files,$(ECO2_NETLIST) $(ECO2_SYNTH) $(ECO2_MOVES))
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
