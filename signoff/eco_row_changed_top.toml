# ============================================================================
# eco_row_changed_top.toml
# Release 1.1 top with the partition trial ECO's views
# ============================================================================

# The top's own layout is the released one. Only its GDS is merged again,
# with the trial partition's GDS.
include  = ["signoff/cla_top.limits.toml", "signoff/cla_top.common.toml"]
name     = "eco-row_changed-top"
design   = "build/eco/row_changed/src/design.json"
patience = 4

[files]
synth = "build/cla_top/synth.v"
def   = "build/cla_top/final.def"
gds   = "build/eco/row_changed/top/final.gds"

[[macro]]
name = "cla_partition"
lef  = "build/eco/row_changed/views/cla_partition.lef"
gds  = "build/eco/row_changed/final.gds"
lib  = { slow = "build/eco/row_changed/views/cla_partition_ss_100C_1v60.lib", typical = "build/eco/row_changed/views/cla_partition_tt_025C_1v80.lib", fast = "build/eco/row_changed/views/cla_partition_ff_n40C_1v95.lib" }

# ----------------------------------------------------------------------------
# Unchanged top
# ----------------------------------------------------------------------------
[frozen]
start = "build/cla_top/final.def"
keep  = ["base_layers", "pins", "outline", "clock_tree"]
