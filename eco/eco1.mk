# ----------------------------------------------------------------------------
# eco1.mk : ECO 1 on the release 1.1 layout
# ----------------------------------------------------------------------------

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCH  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_CONFIG := signoff/$(DESIGN_TOP)_eco1.toml

.PHONY: eco1-source eco1-layout

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen RTL, model and bench are copied and patched under build/, and
# the copy's design file names the copied files.
eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): design.json $(ECO1_PATCH) $(wildcard rtl/*.sv tb/* model/*.sv) eco/eco1.mk eco/design_copy.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCH); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1-source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_copy.py $(ECO1_SRC)/design.json $@ $(ECO1_SRC)

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------
eco1-layout:
	@echo "eco1-layout: ECO layout not built"; exit 1

include eco/eco1_steps.mk
