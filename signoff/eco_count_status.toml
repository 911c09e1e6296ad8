# ============================================================================
# eco_count_status.toml
# Sign-off of the top trial ECO on the released top
# ============================================================================

include  = ["signoff/cla_top.limits.toml", "signoff/cla_top.common.toml"]
name     = "eco-count_status"
design   = "build/eco/count_status/src/design.json"
patience = 4

[files]
synth = "build/eco/count_status/synth.v"
def   = "build/eco/count_status/final.def"
gds   = "build/eco/count_status/final.gds"

[[macro]]
name = "cla_partition"
lef  = "build/cla_partition/views/cla_partition.lef"
gds  = "build/cla_partition/final.gds"
lib  = { slow = "build/cla_partition/views/cla_partition_ss_100C_1v60.lib", typical = "build/cla_partition/views/cla_partition_tt_025C_1v80.lib", fast = "build/cla_partition/views/cla_partition_ff_n40C_1v95.lib" }

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
[frozen]
start = "build/cla_top/final.def"
keep  = ["base_layers", "pins", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
