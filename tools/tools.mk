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
PNR_HOOKS     ?= tools/layout_hooks.tcl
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

# One gate netlist against another (EQUIV_GOLDEN, EQUIV_CANDIDATE)
.PHONY: equiv-netlist
equiv-netlist:
	@echo "equivalence of $(EQUIV_CANDIDATE) with $(EQUIV_GOLDEN), in $(EQUIV_DIR)"
	@$(EQUIV_ENV) EQUIV_GOLDEN='$(EQUIV_GOLDEN)' bash tools/equiv.sh $(EQUIV_CANDIDATE)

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

# ----------------------------------------------------------------------------
# Testbench runs outside the sign-off set
# ----------------------------------------------------------------------------

BENCH_DIR      ?= $(SIM_DIR)/bench
BENCH_FILES    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_SIM       = $(SIM_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -I tb \
                    $(KIT_MODELS) $(MACRO_MODEL)

.PHONY: sweep bench-cases

# The receive phase sweep at full length, 17 phases of 10,000 words (about
# a minute). A run passes only when its last line is BENCH PASS.
sweep:
	mkdir -p $(BENCH_DIR)
	start=$$(date +%s); \
	$(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) --top panay_xc_tb +test=sweep \
	  > $(BENCH_DIR)/sweep.log 2>&1 || { grep -v warning $(BENCH_DIR)/sweep.log | tail -n 20; exit 1; }; \
	echo "sweep: $$(( $$(date +%s) - start )) s"
	grep "rx0 phase\|^FIGURE sweep\|^SUMMARY" $(BENCH_DIR)/sweep.log
	test "$$(tail -n 1 $(BENCH_DIR)/sweep.log)" = "BENCH PASS"

# Each case patches a copy of the RTL and names its run and the message that
# must end it. The clean run comes first, so that a case cannot pass on a
# broken build.
BENCH_CASES := $(basename $(notdir $(wildcard tests/cases/bench_*.patch)))

bench-cases:
	mkdir -p $(BENCH_DIR)
	$(BENCH_SIM) $(DESIGN_FILES) $(BENCH_FILES) --top panay_xc_tb +test=workload \
	  > $(BENCH_DIR)/clean.log 2>&1 || { grep -v warning $(BENCH_DIR)/clean.log | tail -n 20; exit 1; }
	test "$$(tail -n 1 $(BENCH_DIR)/clean.log)" = "BENCH PASS"
	for case in $(BENCH_CASES); do \
	  dir=$(BENCH_DIR)/cases/$$case; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  patch -s -p1 -d $$dir < tests/cases/$$case.patch || { echo "$$case: could not patch the RTL"; exit 1; }; \
	  run=$$(sed -n 's/^run: //p' tests/cases/$$case.patch); \
	  expected=$$(sed -n 's/^expected: //p' tests/cases/$$case.patch); \
	  test -n "$$run" -a -n "$$expected" || { echo "$$case: names no run or no expected message"; exit 1; }; \
	  if $(BENCH_SIM) $(addprefix $$dir/,$(DESIGN_FILES)) $(BENCH_FILES) --top panay_xc_tb $$run \
	       > $$dir/run.log 2>&1 && test "$$(tail -n 1 $$dir/run.log)" = "BENCH PASS"; then \
	    echo "$$case: the bench passed a bad design"; exit 1; \
	  fi; \
	  grep -m 1 -- "$$expected" $$dir/run.log || { echo "$$case: failed, but not on '$$expected'"; exit 1; }; \
	  echo "$$case: failed as it must"; \
	done

# ----------------------------------------------------------------------------
# Gate-level runs on the final netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST  ?= build/pnr/$(DESIGN_TOP).final.v
SCAN_CHAINS   ?= build/pnr/reports/scan_chains.rpt
SCAN_DIR      ?= build/scan
SCAN_RUN      ?= scan_shift
SCAN_SEED     ?= 1
SIM_TIME_OUT  ?= 900
SIM_THREADS   ?= 4
CELL_VTS      := R L SL
CELL_FILES    := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
                 asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
NETLIST_CELLS := $(foreach vt,$(CELL_VTS),$(foreach file,$(CELL_FILES),$(SCAN_DIR)/cells/$(vt)_$(file).v))
NETLIST_SIM    = timeout $(SIM_TIME_OUT) $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) \
                   $(addprefix -v ,$(NETLIST_CELLS)) $(MACRO_MODEL)

.PHONY: netlist-checks scan-shift scan-shift-cases reset-known-netlist reset-known-netlist-cases

# Both checks, each with the bad case it must catch
netlist-checks: scan-shift-cases reset-known-netlist-cases

# The kit models only the R flavour, so each copy is renamed to L or SL.
# Flops and latches also get 20 ps from clock to output, so that no capture
# races the zero-delay buffers and gates of the clock tree.
$(SCAN_DIR)/cells/%.v: tools/tools.mk
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(firstword $(subst _, ,$*))/g' \
	    -e 's/^\(\s*buf\) (\(QN\?\), /\1 #0.02 (\2, /' \
	    $(KIT_VERILOG)/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).v > $@

# Every chain shifts a random stream in four states, and scan_out must
# return it after exactly the listed length, with no unknown bit.
scan-shift: $(NETLIST_CELLS)
	mkdir -p $(SCAN_DIR)
	python3 tests/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) > $(SCAN_DIR)/$(SCAN_RUN).f
	$(NETLIST_SIM) $(SCAN_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb \
	  -f $(SCAN_DIR)/$(SCAN_RUN).f --seed $(SCAN_SEED) > $(SCAN_DIR)/$(SCAN_RUN).log 2>&1 \
	  || { grep -v warning $(SCAN_DIR)/$(SCAN_RUN).log | tail -n 24; exit 1; }
	grep "^chain\|SCAN SHIFT" $(SCAN_DIR)/$(SCAN_RUN).log
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/$(SCAN_RUN).log

# Chain 7 skips one flop in a copy of the netlist, so it shifts one place
# short of the report and must fail.
scan-shift-cases: scan-shift
	rm -f $(SCAN_DIR)/scan_skip_flop.log
	python3 tests/cases/scan_skip_flop.py $(SCAN_NETLIST) 7 $(SCAN_DIR)/scan_skip_flop.v
	if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/scan_skip_flop.v \
	     SCAN_RUN=scan_skip_flop > $(SCAN_DIR)/scan_skip_flop.make.log 2>&1; then \
	  echo "scan-shift-cases: a chain that skips a flop passed"; exit 1; \
	fi
	grep "^chain  7 .* FAIL" $(SCAN_DIR)/scan_skip_flop.log
	echo "scan-shift-cases: skipped flop caught"

# The reset test of the RTL, run on the netlist with scan off
RESET_RUN ?= reset_known_netlist

reset-known-netlist: $(NETLIST_CELLS)
	mkdir -p $(SCAN_DIR)
	test -f $(SCAN_NETLIST) || { echo "reset-known-netlist: no netlist $(SCAN_NETLIST)"; exit 1; }
	$(NETLIST_SIM) $(SCAN_NETLIST) tests/reset_known_tb.sv --top reset_known_tb +netlist \
	  > $(SCAN_DIR)/$(RESET_RUN).log 2>&1 \
	  || { grep -v warning $(SCAN_DIR)/$(RESET_RUN).log | tail -n 20; exit 1; }
	grep -q "RESET KNOWN DONE" $(SCAN_DIR)/$(RESET_RUN).log
	echo "reset-known-netlist: control outputs known after reset"

# A copy of the netlist releases the divider with the rest of the core, so
# the transmit flops see no clock edge in reset, and must fail.
reset-known-netlist-cases: reset-known-netlist
	rm -f $(SCAN_DIR)/netlist_late_divider.log
	python3 tests/cases/netlist_late_divider.py $(SCAN_NETLIST) $(SCAN_DIR)/netlist_late_divider.v
	if $(MAKE) --no-print-directory reset-known-netlist SCAN_NETLIST=$(SCAN_DIR)/netlist_late_divider.v \
	     RESET_RUN=netlist_late_divider > $(SCAN_DIR)/netlist_late_divider.make.log 2>&1; then \
	  echo "reset-known-netlist-cases: a divider released with the core passed"; exit 1; \
	fi
	grep -m 3 "tx0_valid is unknown" $(SCAN_DIR)/netlist_late_divider.log
	echo "reset-known-netlist-cases: late divider caught"
