# ============================================================================
# cla_top.frozen_1_3.toml
# Pins, pin order and outline of cla_top against release 1.3
# ============================================================================

include = "signoff/cla_top.toml"
name    = "cla_top-frozen-1-3"

# Release 1.3 (the 1.2 top with the all-layer change of status bits 9 and 10)
# is rebuilt from its commit by make release-1.3.
[frozen]
start = "build/release_1_3/build/cells/discard_flags/final.def"
keep  = ["pins", "pin_order", "outline"]
