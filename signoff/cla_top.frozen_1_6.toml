# ============================================================================
# cla_top.frozen_1_6.toml
# Pins, pin order and outline of cla_top against release 1.6
# ============================================================================

include = "signoff/cla_top.toml"
name    = "cla_top-frozen-1-6"

# Release 1.6 (the input parser mended across a reset) is rebuilt
# from its commit by make release-1.6.
[frozen]
start = "build/release_1_6/build/cla_top/final.def"
keep  = ["pins", "pin_order", "outline"]
