# ============================================================================
# cla_partition.common.sdc
# Partition constraints shared by modes func and shift
# ============================================================================

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# South edge inputs
# ----------------------------------------------------------------------------
# The top launches these from its crossbar and sequencer registers and spends
# 8.0 ns from its register to the pin, so 12.0 - 8.0 - 0.35 = 3.65 ns are left
# from the pin to the partition's input register.
set south_inputs [get_ports {xbar_rd_data[*] op_* rst_n scan_en}]
set_input_delay {*}$outside -max 8.0 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs

# ----------------------------------------------------------------------------
# South edge outputs
# ----------------------------------------------------------------------------
# The output registers get 2.0 ns to the pin, so the top has
# 12.0 - 0.35 - 2.0 = 9.65 ns to its write crossbar and count registers.
set south_outputs [get_ports {xbar_wr_data[*] count_*}]
set_output_delay {*}$outside -max 9.65 $south_outputs
set_output_delay {*}$outside -min 0.0  $south_outputs

# ----------------------------------------------------------------------------
# Shift bus
# ----------------------------------------------------------------------------
# The window registers of the edge column get 2.0 ns to the pin, leaving
# 12.0 - 0.35 - 2.0 = 9.65 ns for the channel and the neighbour.
set shift_outputs [get_ports {west_out[*] east_out[*]}]
set_output_delay {*}$outside -max 9.65 $shift_outputs
set_output_delay {*}$outside -min 0.0  $shift_outputs

# 2.0 ns in the driving partition and 1.0 ns in the 20 um channel leave
# 12.0 - 3.0 - 0.35 = 8.65 ns to the result registers here.
set shift_inputs [get_ports {west_in[*] east_in[*]}]
set_input_delay {*}$outside -max 3.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
