# ----------------------------------------------------------------------------
# signoff.mk : inputs that the sign-off run reads
# ----------------------------------------------------------------------------

MACRO_KIT_LIB     := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MACRO_RUNTIME_LIB := build/views/fakeregfile_128x64.lib

.PHONY: signoff-inputs
signoff-inputs: $(MACRO_RUNTIME_LIB)

# The kit's view charges 1.345 pJ on every edge of rclk and wclk, a generator
# placeholder worth about 6.3 mW a macro at the core clock. The drop analysis
# adds the specification's 1.5 mW a macro on its own, so the copy keeps the
# timing and leakage and loses every internal power table.
$(MACRO_RUNTIME_LIB): $(MACRO_KIT_LIB) flow/macro_view.tcl
	MACRO_LIB_IN=$< MACRO_LIB_OUT=$@ $(LAYOUT_TOOL) -no_init -no_splash -exit flow/macro_view.tcl

# Every sign-off run in CI reads the run-time view.
ci-function ci-eco2 ci-early: signoff-inputs
