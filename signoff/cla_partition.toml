# ============================================================================
# cla_partition.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = ["signoff/cla_partition.limits.toml", "signoff/cla_partition.common.toml"]
design  = "designs/cla_partition.json"

[files]
synth = "build/cla_partition/synth.v"
def   = "build/cla_partition/final.def"
gds   = "build/cla_partition/final.gds"

