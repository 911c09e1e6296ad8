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

# The design limit of 0.5 ns, the macro library's own default, holds every
# net; the SRAM input pins below have tighter figures of their own.
set_max_transition 0.5 [current_design]

# SRAM input pins. The macro's tables end at an input slew of 0.04 ns, and
# its address pins carry that as their limit. The macro is characterized at
# tt only, so 0.04 ns holds every switching input pin at tt, and at ff, where
# cells are faster still. At ss no cell meets it: the macro counts slew from
# 10% to 90%, the cells from 20% to 80%, so the timer reads a cell's output
# 4/3 larger at the pin, and the strongest buffer, buf_12, gives 0.058 ns
# there, the pins' drivers 0.044 ns. The pins take 0.06 ns at ss, 1.5 times
# the tt limit, about the ratio of the drivers' output slew at ss to tt. The
# corner is the one whose cell library the session has loaded. An SDC limit
# holds a clock, a port or the design, and the timer refuses a pin
# ("unsupported object type Pin"), so these figures are not set on the pins
# here: the project's check sram-slew reads them from this file and holds
# each pin to them, in every sign-off.
set sram_pin_slew [expr {[lsearch -glob [lmap lib [get_libs *] {get_name $lib}] *__ss_100C_1v60] >= 0 ? 0.06 : 0.04}]
set sram_pins {addr0* addr1* din0* csb0 csb1 web0}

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
