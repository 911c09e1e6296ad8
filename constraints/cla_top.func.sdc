# ============================================================================
# cla_top.func.sdc
# Top constraints in mode func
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
# Hold scan enable low: every flop loads its functional data, every clock
# gate follows its own enable and the reset synchronizer is free.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cla_top.common.sdc]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# Bound the asynchronous reset into the reset synchronizer, which asserts at
# once and releases at a clock edge.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]

# No hold check from the asynchronous reset: the synchronizer takes its
# release at any time.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains carry no data in this mode, but stay timed. Their end leaves the
# east partition's lockup latch at the falling edge and crosses the die, so
# 2.0 ns are left outside on both sides.
set_input_delay  {*}$outside -max 2.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
