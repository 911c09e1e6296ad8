# ============================================================================
# cla_top.common.toml
# Sign-off settings of cla_top shared by its configurations
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cla_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cla_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released by the two-stage reset synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flip-flops are stitched in front of partition 0 after the first global placement, through a multiplexer on scan_en at each of its scan inputs"

# ----------------------------------------------------------------------------
# Port budgets beyond the streams in mode func
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.0]
load_ff   = 10

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10

[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 4.8]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_bank_*.u_sram.u_macro/addr0*", "u_bank_*.u_sram.u_macro/addr1*"]
reason = "the macro's own 0.04 ns limit on its address pins, the last input slew of its typical-only tables, is not met at ss by any driver that fits beside the pin (the two-stage drivers, bufinv_8 then clkinv_8, give 0.044 ns at ss in run signoff_05, counted from 10% to 90% as the macro counts it, and a clkinv_16 final stage reads about 0.040 ns from the tables but loads its first stage with 38 fF); the SDC's design limit of 0.5 ns holds them here, and the project's check sram-slew holds every switching SRAM input to 0.04 ns at tt and ff and 0.06 ns at ss"
