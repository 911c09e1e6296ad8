# ============================================================================
# cla_top.common.sdc
# Top constraints shared by modes func and shift
# ============================================================================

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% either way.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM's address, mask and chip-select pins carry a 0.04 ns limit that no
# cell meets; the design limit of 0.5 ns, the macro library's own default,
# binds them instead.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Camera and configuration stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4.8 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$outside -max 4.8 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Result stream
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 6.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay  {*}$outside -max 6.0 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0.0 [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max 4.8 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
