# ============================================================================
# cla_partition.frozen_1_1.toml
# Pins, pin order and outline of cla_partition against release 1.1
# ============================================================================

include = "signoff/cla_partition.toml"
name    = "cla_partition-frozen-1-1"

# Release 1.1 is rebuilt from its commit by make release-1.1.
[frozen]
start = "build/release_1_1/build/cla_partition/final.def"
keep  = ["pins", "pin_order", "outline"]
