# ============================================================================
# floorplan.tcl
# Top die, macro slots, rows, taps, pins and grid
# ============================================================================

source flow/scripts/read_design.tcl

# Figures from floorplan.py
source $::env(FLOW_OUT)/floorplan_plan.tcl

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

# ----------------------------------------------------------------------------
# Partitions and banks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![info exists slot($name)]} {
        error "floorplan: macro $name has no slot"
    }
    lassign $slot($name) kind x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lassign $halo($kind) halo_x halo_y
    set halo_x [expr {round($halo_x * $micron)}]
    set halo_y [expr {round($halo_y * $micron)}]
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    incr placed
}
if {$placed != [array size slot]} {
    error "floorplan: $placed macros placed for [array size slot] slots"
}

# The partition channels carry only the shift bus and scan wires. Soft
# blockages keep the placer out of them and still let repair buffers in.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cla_partition"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    create_blockage -soft -region [list [expr {[$west_box xMax] / double($micron)}] \
        [expr {[$west_box yMin] / double($micron)}] [expr {[$east_box xMin] / double($micron)}] \
        [expr {[$east_box yMax] / double($micron)}]]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scripts/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut at the halos, so the taps stop there too.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------
# The grid goes first. The pins keep clear of its strap ends, which pins.py
# works out from the plan.
source flow/top/pdn.tcl
source $::env(FLOW_OUT)/pins.tcl

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/2_floorplan.odb
write_def $::env(FLOW_OUT)/2_floorplan.def
