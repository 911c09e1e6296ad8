# ============================================================================
# eco_row_changed.toml
# Sign-off of the partition trial ECO on the released partition
# ============================================================================

include = ["signoff/cla_partition.limits.toml", "signoff/cla_partition.common.toml"]
name    = "eco-row_changed"
design  = "build/eco/row_changed/src/designs/cla_partition.json"

[files]
synth = "build/eco/row_changed/synth.v"
def   = "build/eco/row_changed/final.def"
gds   = "build/eco/row_changed/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
[frozen]
start = "build/cla_partition/final.def"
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
