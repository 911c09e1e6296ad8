# ============================================================================
# antenna.tcl
# Buffers at partition inputs over an antenna rule
# ============================================================================
# A buf_8 beside the partition pin takes the long wire on its own input,
# whose gate area is 3.8 times the pin's, beside the pin's diode; only a
# short stub reaches the pin. The pins come from antenna_nets.tcl.

source flow/scripts/read_design.tcl

set block [ord::get_db_block]
source flow/top/routed.tcl

set stream [open $::env(ANTENNA_PINS)]
set pins [split [string trim [read $stream]] "\n"]
close $stream

extract_corners antenna
report_corners "before the antenna buffers"

# Each buffer stands 8 um outside the partition's edge at the pin.
set pins [lsearch -all -inline -not -exact $pins ""]
set micron [$block getDbUnitsPerMicron]
set gap 8.0
if {[llength $pins]} {
    set placed [snapshot_cells]
    remove_fillers
    global_route -start_incremental
    foreach name $pins {
        set pin [get_pins $name]
        if {$pin eq ""} {
            error "antenna: no pin $name"
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set box [[$iterm getInst] getBBox]
        set x [expr {$x / double($micron)}]
        set y [expr {$y / double($micron)}]
        if {$y - [$box yMin] / double($micron) < $gap} {
            set y [expr {[$box yMin] / double($micron) - $gap}]
        } elseif {$x - [$box xMin] / double($micron) < $gap} {
            set x [expr {[$box xMin] / double($micron) - $gap}]
        } else {
            set x [expr {[$box xMax] / double($micron) + $gap}]
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin -location [list $x $y] \
            -buffer_name antenna_buffer -net_name antenna_net
    }
    puts "antenna: [llength $pins] buffers at partition inputs"
    detailed_placement
    route_changes $placed {} $::env(FLOW_OUT)/antenna_drc.rpt $::env(FLOW_OUT)/antenna_antennas.rpt

    # Router contacts on cell contacts that the LEF leaves out
    source flow/top/contacts.tcl
    repair_contact_clashes $::env(FLOW_OUT)/antenna_contacts_drc.rpt $::env(FLOW_OUT)/antenna_contacts_antennas.rpt
} else {
    puts "antenna: no partition input over a rule"
}

extract_corners antenna
report_corners "after the antenna buffers"
report_tns -digits 3
report_tns -min -digits 3

source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v
