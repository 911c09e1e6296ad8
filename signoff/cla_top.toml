# ============================================================================
# cla_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/cla_top.limits.toml", "signoff/cla_top.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/cla_top/synth.v"
def   = "build/cla_top/final.def"
gds   = "build/cla_top/final.gds"

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
[[macro]]
name = "cla_partition"
lef  = "build/cla_partition/views/cla_partition.lef"
gds  = "build/cla_partition/final.gds"
lib  = { slow = "build/cla_partition/views/cla_partition_ss_100C_1v60.lib", typical = "build/cla_partition/views/cla_partition_tt_025C_1v80.lib", fast = "build/cla_partition/views/cla_partition_ff_n40C_1v95.lib" }

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The area recovery's aim of release 1.4 stays, on the pending list with its
# best figure. Release 1.5 adds the SRAM clock pin drivers, the drivers sized
# for likely reads and the lower density at the spares within a cap of its
# own name, so that the pending row cannot cover it.
[[goal]]
figure = "cell_area_um2"
max    = 215000

[[goal]]
figure = "cell_area_1_5_um2"
value  = "cell_area_um2"
max    = 225000

[[goal]]
figure = "power_mw"
max    = 133.2

[[goal]]
figure = "setup_slack_ns"
min    = 0.25
