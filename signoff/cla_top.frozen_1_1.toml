# ============================================================================
# cla_top.frozen_1_1.toml
# Pins, pin order and outline of cla_top against release 1.1
# ============================================================================

include = "signoff/cla_top.toml"
name    = "cla_top-frozen-1-1"

# Release 1.1 is rebuilt from its commit by make release-1.1.
[frozen]
start = "build/release_1_1/build/cla_top/final.def"
keep  = ["pins", "pin_order", "outline"]
