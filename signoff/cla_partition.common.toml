# ============================================================================
# cla_partition.common.toml
# Sign-off settings of cla_partition shared by its configurations
# ============================================================================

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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# External delays against the mean clock arrival, as the partition's
# constraints derive them. The default holds the shift bus inputs and the
# scan chains in mode func.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name     = "xbar_rd_data"
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "op_*"
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 8.0]

[[timing.port]]
name      = "xbar_wr_data"
output_ns = [0.0, 9.65]

[[timing.port]]
name      = "count_*"
output_ns = [0.0, 9.65]

[[timing.port]]
name      = "west_out"
output_ns = [0.0, 9.65]

[[timing.port]]
name      = "east_out"
output_ns = [0.0, 9.65]

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 10.0]
