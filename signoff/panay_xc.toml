include = ["signoff/panay_xc.limits.toml", "signoff/coverage.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/syn/panay_xc.synth.v"
def   = "build/pnr/panay_xc.final.def"
gds   = "build/pnr/panay_xc.gds"

# ----------------------------------------------------------------------------
# Release 1.1 goals
# ----------------------------------------------------------------------------
# Area held under the release 1.0 figures (run r17: 10,123 um2, 46.93 mW at TT)
[[goal]]
figure = "cell_area_um2"
max    = 9900

[[goal]]
figure = "power_mw"
max    = 46.93
