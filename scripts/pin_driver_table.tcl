# ============================================================================
# pin_driver_table.tcl
# Slew and delay of SRAM clock pin driver pairs
# ============================================================================

# Each candidate pair (first stage, then the final cell at the pin) drives a
# bank's clk0 pin and the wire to it, and the slew is read at the macro pin
# in its own 10% to 90% terms. The pin's 6.89 fF and the wire make 7.7 to
# 9.5 fF, as at the data pins. The first stage drives the final cell's input
# and a few microns of wire. Written for one corner, the Liberty in
# CHECK_CELL_LIB, with the bank's typical view.
set wires        {0.0008 0.0026}
set first_wire   0.003
set input_slews  {0.08 0.15 0.30}
set firsts       {clkinv_8 clkinv_4 inv_4 clkinv_2 clkbuf_4 clkbuf_8}
set finals       {clkinv_8 clkinv_16 clkbuf_16 buf_12 buf_16}

read_liberty $::env(CHECK_CELL_LIB)
read_liberty $::env(CHECK_SRAM_LIB)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
proc output_pin {cell} {
    expr {[string match *inv* $cell] ? "Y" : "X"}
}

set path $::env(CHECK_OUT).v
set stream [open $path w]
set ports {}
set body {}
foreach first $firsts {
    foreach final $finals {
        set pair ${first}__$final
        lappend ports "output y_$pair"
        append body "  wire m_$pair;\n"
        append body "  sky130_fd_sc_hd__$first f_$pair (.A(a), .[output_pin $first](m_$pair));\n"
        append body "  sky130_fd_sc_hd__$final g_$pair (.A(m_$pair), .[output_pin $final](y_$pair));\n"
        append body "  $::env(CHECK_SRAM) s_$pair (.clk0(y_$pair));\n"
    }
}
puts $stream "module pairs (input a, [join $ports {, }]);"
puts -nonewline $stream $body
puts $stream "endmodule"
close $stream

read_verilog $path
link_design pairs
create_clock -name clk -period 10
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y_*]
set_load $first_wire [get_nets m_*]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts [format "%-12s %-10s %-10s %8s %8s %8s %8s" corner first final "wire_ff" "in_ns" "slew_ns" "delay_ns"]
foreach wire $wires {
    set_load $wire [get_nets y_*]
    foreach input $input_slews {
        set_input_transition $input [get_ports a]
        foreach first $firsts {
            foreach final $finals {
                set port [get_ports y_${first}__$final]
                set pin [get_pins s_${first}__$final/clk0]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                set delay [expr {10.0 - [get_property [lindex [find_timing_paths -to $port] 0] slack]}]
                puts [format "%-12s %-10s %-10s %8.1f %8.2f %8.3f %8.3f" $::env(CHECK_CORNER) $first $final \
                    [expr {$wire * 1000}] $input $slew $delay]
            }
        }
    }
}
