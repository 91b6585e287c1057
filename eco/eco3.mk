# ----------------------------------------------------------------------------
# eco3.mk : ECO 3 on the release 2.1 layout
# ----------------------------------------------------------------------------

ECO3_DIR    := build/eco3
ECO3_SRC    := $(ECO3_DIR)/src
ECO3_PATCH  := eco/rtl.patch eco/model.patch eco/bench.patch \
               $(wildcard eco/eco3_rtl.patch eco/eco3_model.patch eco/eco3_bench.patch)
ECO3_DESIGN := $(ECO3_SRC)/design.json
ECO3_CONFIG := signoff/$(DESIGN_TOP)_eco3.toml
ECO3_RUNS   := core_drop

.PHONY: eco3-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Revision 04's patches apply after revision 03's.
$(eval $(call eco_source,eco3,ECO3))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
ECO3_SYNTH_DIR := $(ECO3_DIR)/syn
ECO3_SYNTH     := $(ECO3_SYNTH_DIR)/$(DESIGN_TOP).synth.v
# Expanded in the recipe, after the copy holds revision 04's new file
ECO3_RTL        = $(ECO3_SRC)/rtl/panay_pkg.sv $(filter-out %/panay_pkg.sv,$(sort $(wildcard $(ECO3_SRC)/rtl/*.sv)))

eco3-synth: $(ECO3_SYNTH)

ifneq ($(SYNTH_DIR),$(ECO3_SYNTH_DIR))
$(ECO3_SYNTH): eco/rtl.patch $(wildcard eco/eco3_rtl.patch) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk | $(ECO3_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL)"
endif

include eco/eco3_logic.mk
include eco/eco3_layout.mk
include eco/eco3_steps.mk
include eco/eco3_bench.mk
