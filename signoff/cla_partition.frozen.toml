# ============================================================================
# cla_partition.frozen.toml
# Pins, pin order and outline of cla_partition against release 1.0
# ============================================================================

include = "signoff/cla_partition.toml"
name    = "cla_partition-frozen"

# Release 1.0 is rebuilt from its commit by make release-1.0.
[frozen]
start = "build/release_1_0/build/cla_partition/final.def"
keep  = ["pins", "pin_order", "outline"]
