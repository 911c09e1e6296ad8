# ============================================================================
# cla_partition.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/cla_partition.limits.toml"
design  = "designs/cla_partition.json"

[files]
synth = "build/cla_partition/synth.v"
def   = "build/cla_partition/final.def"
gds   = "build/cla_partition/final.gds"

# ----------------------------------------------------------------------------
# Macros of the bench's top
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cla_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cla_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched in front of the lockup latches after the first global placement"

[[allow]]
what   = "latch"
names  = ["g_chain*.u_lockup.u_cell"]
reason = "lockup latches at the chain ends hold the last bit for the next level's first flop"
