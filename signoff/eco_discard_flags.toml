# ============================================================================
# eco_discard_flags.toml
# Sign-off of the discard-flag change on the released top
# ============================================================================

include  = ["signoff/cla_top.limits.toml", "signoff/cla_top.common.toml"]
name     = "eco-discard_flags"
design   = "build/copy/discard_flags/src/design.json"
patience = 4

[files]
synth = "build/cells/discard_flags/synth.v"
def   = "build/cells/discard_flags/final.def"
gds   = "build/cells/discard_flags/final.gds"

[[macro]]
name = "cla_partition"
lef  = "build/cla_partition/views/cla_partition.lef"
gds  = "build/cla_partition/final.gds"
lib  = { slow = "build/cla_partition/views/cla_partition_ss_100C_1v60.lib", typical = "build/cla_partition/views/cla_partition_tt_025C_1v80.lib", fast = "build/cla_partition/views/cla_partition_ff_n40C_1v95.lib" }

# ----------------------------------------------------------------------------
# All-layer change
# ----------------------------------------------------------------------------
[frozen]
start = "build/cla_top/final.def"
keep  = ["placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 150
