# ============================================================================
# route.tcl
# Top global route, repair, antennas, detailed route and fill
# ============================================================================

source flow/scripts/read_design.tcl
source flow/top/readable_drivers.tcl
source flow/top/spare_room.tcl

# The tree stage leaves the sized flip-flops free; from here on they are held.
hold_readable_drivers $::env(FLOW_OUT)/readable_plan.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set_routing_layers -signal met1-met5 -clock met3-met5

proc report_corners {when} {
    foreach corner {slow fast} {
        puts "setup at $corner, $when"
        report_check_types -max_delay -corner $corner -digits 3
        puts "hold at $corner, $when"
        report_check_types -min_delay -corner $corner -digits 3
    }
}

# ----------------------------------------------------------------------------
# Partition input diodes
# ----------------------------------------------------------------------------
# The router's antenna check passed long met3 wires into partition inputs
# that the sign-off's check fails (op_word and op_evaluate at up to 3.1
# times the side area limit), since a partition input has a small gate
# area. Every partition input on a long net gets a diode beside its pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_span [expr {150 * $micron}]
set diode_gap [expr {6 * $micron}]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cla_partition"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span < $diode_span} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y - [$box yMin] < $diode_gap} {
            set y [expr {[$box yMin] - $diode_gap}]
        } elseif {$x - [$box xMin] < $diode_gap} {
            set x [expr {[$box xMin] - $diode_gap}]
        } else {
            set x [expr {[$box xMax] + $diode_gap}]
        }
        set name [regsub -all {[^A-Za-z0-9_]} "antenna_[$inst getName]_[[$iterm getMTerm] getName]" _]
        set diode [odb::dbInst_create $block $diode_master $name]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "route: $diodes diodes at partition inputs"
pad_spare_rooms
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $::env(FLOW_OUT)/route_congestion.rpt

estimate_parasitics -global_routing
report_corners "global routes"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
# Drivers are upsized here, but no buffer is added: of the nets that global
# routes put over the bound, the buffers went mostly to nets that met it
# once extracted (667 buffers in 604 nets, where the ECO stage then needed
# 219 on extracted wires).
set parasitics -global_routing
set limit_buffering 0
source flow/top/repair_limits.tcl
estimate_parasitics -global_routing
setup_repair 0.70
hold_repair 0.10
pad_spare_rooms
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5
check_antennas -report_file $::env(FLOW_OUT)/route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/5_route.odb
write_def $::env(FLOW_OUT)/5_route.def
