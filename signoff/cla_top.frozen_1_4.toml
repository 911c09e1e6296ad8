# ============================================================================
# cla_top.frozen_1_4.toml
# Pins, pin order and outline of cla_top against release 1.4
# ============================================================================

include = "signoff/cla_top.toml"
name    = "cla_top-frozen-1-4"

# Release 1.4 (the area recovery at the top) is rebuilt from its commit by
# make release-1.4.
[frozen]
start = "build/release_1_4/build/cla_top/final.def"
keep  = ["pins", "pin_order", "outline"]
