# ============================================================================
# cla_top.frozen.toml
# Pins, pin order and outline of cla_top against release 1.0
# ============================================================================

include = "signoff/cla_top.toml"
name    = "cla_top-frozen"

# Release 1.0 is rebuilt from its commit by make release-1.0.
[frozen]
start = "build/release_1_0/build/cla_top/final.def"
keep  = ["pins", "pin_order", "outline"]
