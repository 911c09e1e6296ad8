# ============================================================================
# eco_row_changed_top.toml
# Released top with the partition trial ECO's views
# ============================================================================

# The top's own layout is the released one, byte for byte, and only its GDS
# is merged again with the trial partition's GDS. The frozen check refuses a
# start equal to the layout it judges, so this configuration has no frozen
# table.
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
