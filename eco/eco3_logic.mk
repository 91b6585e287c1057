# ----------------------------------------------------------------------------
# eco3_logic.mk : ECO 3 logic patch of the release 2.1 netlist
# ----------------------------------------------------------------------------

ECO3_PATCH_DIR     := $(ECO3_DIR)/patch
ECO3_CELLS         := $(ECO3_PATCH_DIR)/cells.tsv
ECO3_MOVES         := $(ECO3_PATCH_DIR)/moves.tsv
ECO3_PATCH_SPARES  := $(ECO3_PATCH_DIR)/spares.tsv
ECO3_PATCH_CHAINS  := $(ECO3_PATCH_DIR)/scan_chains.rpt
ECO3_PATCH_NETLIST := $(ECO3_PATCH_DIR)/$(DESIGN_TOP).patch.v
ECO3_BASE_CHAINS   := $(PNR_DIR)/reports/scan_chains.rpt

# The new flops take their clock leaf, scan enable and chain place from the
# flops that the logic serves.
ECO3_ANCHORS := 'core=u_core_reset_sync.stage2*,u_clock_divider.*,u_core_reset_delay.stage1*' \
                'ring=u_ring_node.u_handshake_sync.*,u_ring_node.access_outstanding*'

.PHONY: eco3-logic eco3-logic-checks eco3-logic-sim eco3-logic-equiv eco3-logic-scan

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Functional mode holds scan_en at 0, and scan rewires the scan outputs. The
# hash seed is fixed, since the search walks sets of nets and must repeat.
eco3-logic: $(ECO3_MOVES)

$(ECO3_MOVES): $(ECO2_NETLIST) $(ECO2_DEF) $(ECO2_SPARES) $(ECO3_BASE_CHAINS) $(ECO3_SYNTH) \
               flow/eco_logic.py flow/eco_netlist.py flow/eco_spares.py
	mkdir -p $(ECO3_PATCH_DIR)
	PYTHONHASHSEED=0 python3 flow/eco_logic.py patch --layout $(ECO2_NETLIST) --layout-def $(ECO2_DEF) --changed $(ECO3_SYNTH) \
	  --spares $(ECO2_SPARES) --chains $(ECO3_BASE_CHAINS) --liberty $(SYNTH_LIBS) --anchor $(ECO3_ANCHORS) \
	  --hold scan_en=0 --ignore 'scan_out*' --tag eco3 \
	  --out $(ECO3_PATCH_DIR) --netlist $(ECO3_PATCH_NETLIST) \
	  > $(ECO3_PATCH_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO3_PATCH_DIR)/patch.log; exit 1; }
	head -n 1 $(ECO3_PATCH_DIR)/patch.rpt

$(ECO3_CELLS) $(ECO3_PATCH_SPARES) $(ECO3_PATCH_CHAINS) $(ECO3_PATCH_NETLIST): $(ECO3_MOVES)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each check runs on the written netlist and on a copy in which one new
# flop's D sits on the neighbouring bit's D net, which must fail.
ECO3_MISWIRED     := $(ECO3_PATCH_DIR)/miswired.v
ECO3_MISWIRED_BIT := u_reset_delay.count[3]$$_DFF_P_
ECO3_CHECK_ARGS    = --changed $(ECO3_SYNTH) --moves $(ECO3_MOVES) \
                     --liberty $(SYNTH_LIBS) --hold scan_en=0 --ignore 'scan_out*'
ECO3_EQUIV_THREADS := 4
ECO3_EQUIV_VARS    = SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL)" EQUIV_GOLDEN=$(ECO3_SYNTH) \
                     EQUIV_THREADS=$(ECO3_EQUIV_THREADS)

eco3-logic-checks: eco3-logic-sim eco3-logic-equiv eco3-logic-scan

$(ECO3_MISWIRED): $(ECO3_PATCH_NETLIST) flow/eco_logic.py
	python3 flow/eco_logic.py miswire --netlist $(ECO3_PATCH_NETLIST) --moves $(ECO3_MOVES) \
	  --register '$(ECO3_MISWIRED_BIT)' --output $@

# Random words and proofs of the sinks behind every touched cell
eco3-logic-sim: $(ECO3_PATCH_NETLIST) $(ECO3_MISWIRED)
	python3 flow/eco_logic.py check --netlist $(ECO3_PATCH_NETLIST) $(ECO3_CHECK_ARGS) \
	  > $(ECO3_PATCH_DIR)/check.log 2>&1 || { tail -n 5 $(ECO3_PATCH_DIR)/check.log; exit 1; }
	cat $(ECO3_PATCH_DIR)/check.log
	if python3 flow/eco_logic.py check --netlist $(ECO3_MISWIRED) $(ECO3_CHECK_ARGS) \
	     > $(ECO3_PATCH_DIR)/check_miswired.log 2>&1; then \
	  echo "eco3-logic-sim: a netlist with a new flop on the wrong D passed"; exit 1; \
	fi
	grep "ECO PATCH FAIL" $(ECO3_PATCH_DIR)/check_miswired.log
	echo "eco3-logic-sim: patched netlist equal on the words and proved; wrong D caught"

# The equivalence checker on the written netlist against the changed
# synthesis, before any layout
eco3-logic-equiv: $(ECO3_PATCH_NETLIST) $(ECO3_MISWIRED)
	$(MAKE) --no-print-directory equiv-netlist EQUIV_DIR=$(ECO3_DIR)/equiv-patch \
	  EQUIV_CANDIDATE=$(ECO3_PATCH_NETLIST) $(ECO3_EQUIV_VARS)
	if $(MAKE) --no-print-directory equiv-netlist EQUIV_DIR=$(ECO3_DIR)/equiv-miswired \
	     EQUIV_CANDIDATE=$(ECO3_MISWIRED) $(ECO3_EQUIV_VARS) > $(ECO3_DIR)/equiv_miswired.log 2>&1; then \
	  echo "eco3-logic-equiv: a netlist with a new flop on the wrong D passed"; exit 1; \
	fi
	grep -m 1 "Verdict" $(ECO3_DIR)/equiv_miswired.log
	echo "eco3-logic-equiv: patched netlist equal to the changed synthesis; wrong D not proved equal"

# Every chain shifts through the patched netlist at its new length, and a
# chain that skips a flop fails.
eco3-logic-scan: $(ECO3_PATCH_NETLIST) $(ECO3_PATCH_CHAINS)
	$(MAKE) --no-print-directory scan-shift-cases SCAN_NETLIST=$(ECO3_PATCH_NETLIST) \
	  SCAN_CHAINS=$(ECO3_PATCH_CHAINS) SCAN_DIR=$(ECO3_PATCH_DIR)/scan
