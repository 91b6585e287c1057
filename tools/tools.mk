# ----------------------------------------------------------------------------
# tools.mk : tool commands, options and their make targets
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_EXE     ?= gatesyn
EQUIV_EXE     ?= eqcheck
OPENROAD_EXE  ?= /usr/local/bin/laypnr
SIM_EXE       ?= poppy

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

DESIGN_TOP    ?= panay_xc
NUM_CLIENTS   ?= 32
RTL_FILES     ?= rtl/panay_pkg.sv $(filter-out rtl/panay_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FUNC_SDC      ?= constraints/func/clocks.sdc \
                 constraints/func/test.sdc \
                 constraints/func/scan.sdc \
                 constraints/func/ports.sdc \
                 constraints/func/receive.sdc \
                 constraints/func/transmit.sdc \
                 constraints/func/ring.sdc \
                 constraints/func/asynchronous.sdc
FUNC_SDC_CASE ?= constraints/func/test.sdc
SHIFT_SDC     ?= constraints/shift/clocks.sdc \
                 constraints/shift/ports.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     ?= build/syn
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).synth.v
SYNTH_STAGES  ?= $(SYNTH_DIR)/stages
SYNTH_THREADS ?= 8

LIB_DIR       ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS     ?= LVT RVT SLVT
SYNTH_LIBS    ?= $(foreach vt,$(SYNTH_VTS), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                 $(LIB_DIR)/fakeregfile_128x64.lib

DONT_USE_CELLS_SYNTH ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                        DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*

SYNTH_ENV = DESIGN_TOP='$(DESIGN_TOP)' NUM_CLIENTS='$(NUM_CLIENTS)' \
            RTL_FILES='$(RTL_FILES)' FUNC_SDC='$(FUNC_SDC)' \
            SYNTH_DIR='$(SYNTH_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' \
            DONT_USE_CELLS_SYNTH='$(DONT_USE_CELLS_SYNTH)' SYNTH_LIBS='$(strip $(SYNTH_LIBS))'

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(DESIGN_TOP), NUM_CLIENTS=$(NUM_CLIENTS), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) $(SYNTH_EXE) --run-record $(SYNTH_DIR)/synth.run.json \
	    tools/synth.tcl > $(SYNTH_DIR)/synth.out 2> $(SYNTH_DIR)/synth.log \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_NETLIST ?= build/pnr/$(DESIGN_TOP).place.v
EQUIV_DIR     ?= $(SYNTH_DIR)/equiv
EQUIV_WALL_S  ?= 3600
EQUIV_THREADS ?= 8

EQUIV_ENV = DESIGN_TOP='$(DESIGN_TOP)' NUM_CLIENTS='$(NUM_CLIENTS)' \
            RTL_FILES='$(RTL_FILES)' SYNTH_STAGES='$(SYNTH_STAGES)' \
            EQUIV_DIR='$(EQUIV_DIR)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
            EQUIV_THREADS='$(EQUIV_THREADS)' SYNTH_LIBS='$(strip $(SYNTH_LIBS))' \
            SYNTH_EXE='$(SYNTH_EXE)' EQUIV_EXE='$(EQUIV_EXE)'

# The flow's last netlist against the RTL
.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL, in $(EQUIV_DIR)"
	@$(EQUIV_ENV) bash tools/equiv.sh $(EQUIV_NETLIST)

# The synthesized netlist against the RTL, to try the job before a layout
.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL, in $(EQUIV_DIR)-synth"
	@$(EQUIV_ENV) EQUIV_DIR='$(EQUIV_DIR)-synth' bash tools/equiv.sh $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Own simulations in four states
# ----------------------------------------------------------------------------

SIM_DIR        ?= build/tests
KIT_VERILOG    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS     ?= $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
                    -v $(KIT_VERILOG)/asap7sc7p5t_$(group).v)
MACRO_MODEL    ?= model/sram_fault_pkg.sv model/fakeregfile_128x64.sv
DESIGN_FILES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_TEST      := rtl/sram_2p_128x64.sv $(MACRO_MODEL) tests/sram_collision_tb.sv

.PHONY: sim-checks sram-collision reset-known
sim-checks: sram-collision reset-known

# A read of another row during a write passes; a same-row read and write
# must fail on the model's assertion.
sram-collision:
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim $(SRAM_TEST) --top sram_collision_tb +case=clean > $(SIM_DIR)/sram_clean.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/sram_clean.log; exit 1; }
	grep -q "SRAM CASE clean DONE" $(SIM_DIR)/sram_clean.log
	if $(SIM_EXE) sim $(SRAM_TEST) --top sram_collision_tb +case=collision > $(SIM_DIR)/sram_collision.log 2>&1; then \
	  echo "sram-collision: a same-row read and write passed"; exit 1; \
	fi
	grep -q "read while written" $(SIM_DIR)/sram_collision.log
	echo "sram-collision: clean case passed, collision caught"

# No control output is unknown once the core leaves reset. The second case
# releases the divider with the rest of the core, so the transmit flops see
# no clock edge in reset, and must fail.
reset-known:
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim $(KIT_MODELS) $(MACRO_MODEL) $(DESIGN_FILES) tests/reset_known_tb.sv \
	  --top reset_known_tb > $(SIM_DIR)/reset_known.log 2>&1 \
	  || { grep -v warning $(SIM_DIR)/reset_known.log | tail -n 20; exit 1; }
	grep -q "RESET KNOWN DONE" $(SIM_DIR)/reset_known.log
	sed 's/^    .rst_n       (divider_rst_n),$$/    .rst_n       (rst_n),/' rtl/panay_xc.sv > $(SIM_DIR)/panay_xc_late_divider.sv
	! cmp -s rtl/panay_xc.sv $(SIM_DIR)/panay_xc_late_divider.sv
	if $(SIM_EXE) sim $(KIT_MODELS) $(MACRO_MODEL) $(filter-out rtl/panay_xc.sv,$(DESIGN_FILES)) \
	     $(SIM_DIR)/panay_xc_late_divider.sv tests/reset_known_tb.sv --top reset_known_tb \
	     > $(SIM_DIR)/reset_known_late_divider.log 2>&1; then \
	  echo "reset-known: a divider released with the core passed"; exit 1; \
	fi
	grep -q "tx0_valid is unknown" $(SIM_DIR)/reset_known_late_divider.log
	echo "reset-known: outputs known after reset, late divider caught"
