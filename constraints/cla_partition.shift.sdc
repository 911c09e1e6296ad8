# ============================================================================
# cla_partition.shift.sdc
# Partition constraints in mode shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Hold scan enable high: every flop loads its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# Hold the reset inactive: shifting never resets the design.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] cla_partition.common.sdc]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]
