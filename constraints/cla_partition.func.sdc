# ============================================================================
# cla_partition.func.sdc
# Partition constraints in mode func
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Hold scan enable low: every flop loads its functional data and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cla_partition.common.sdc]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains carry no data in this mode, but stay timed. The lockup latch
# opens at the falling edge and gets 2.0 ns to the pin: 12.0 - 6.0 - 2.0 = 4.0.
set_input_delay  {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
