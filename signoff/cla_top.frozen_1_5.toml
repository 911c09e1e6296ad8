# ============================================================================
# cla_top.frozen_1_5.toml
# Pins, pin order and outline of cla_top against release 1.5
# ============================================================================

include = "signoff/cla_top.toml"
name    = "cla_top-frozen-1-5"

# Release 1.5 (the SRAM clock pin drivers and spare room) is rebuilt
# from its commit by make release-1.5.
[frozen]
start = "build/release_1_5/build/cla_top/final.def"
keep  = ["pins", "pin_order", "outline"]
