# ============================================================================
# global_place.tcl
# Top global placement along the data flow
# ============================================================================

source flow/scripts/read_design.tcl
source $::env(FLOW_OUT)/floorplan_plan.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Registers of each unit are drawn into the channel that the data flow gives
# it, and the gates between them follow by their wires.
lassign $region(spine) spine_x1 spine_y1 spine_x2 spine_y2
lassign $region(write_middle) write_x1 write_y1 write_x2 write_y2
lassign $halo(bank) halo_x halo_y
set guide(spine) [list [expr {$spine_x1 + $halo_x}] $spine_y1 [expr {$spine_x2 - $halo_x}] $spine_y2]
set guide(west)  [list $write_x1 [expr {$write_y1 + $halo_y}] [expr {$spine_x1 + $halo_x}] [expr {$write_y2 - $halo_y}]]
set guide(east)  [list [expr {$spine_x2 - $halo_x}] [expr {$write_y1 + $halo_y}] $write_x2 [expr {$write_y2 - $halo_y}]]

set units {
    u_read_crossbar  spine
    u_write_crossbar spine
    u_sequencer      spine
    u_config         spine
    u_count_sum      spine
    u_reset_sync     spine
    u_stream_in      west
    u_stream_out     east
}
foreach {name place} [array get guide] {
    lassign $place x1 y1 x2 y2
    set guide_region [odb::dbRegion_create $block $name]
    odb::dbBox_create $guide_region [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
    set group($name) [odb::dbGroup_create $guide_region $name]
    set members($name) 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
        continue
    }
    if {[regexp {^([a-z_]+)[./]} [$inst getName] -> unit] && [dict exists $units $unit]} {
        set name [dict get $units $unit]
        $group($name) addInst $inst
        incr members($name)
    }
}
foreach name [lsort [array names members]] {
    puts "place: $members($name) cells drawn to the $name region"
}

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
# Each bank's read registers stand in its read channel, one beside each
# dout1 pin, and stay there through global placement. Left free, the placer
# drew the lower banks' registers up to 1 mm towards the crossbar, and their
# clock tree then spread over 900 um.
set read_depth {6.0 11.0}
set read_count 0
foreach macro [$block getInsts] {
    if {![regexp {^(u_bank_[0-9]+)\.u_sram\.u_macro$} [$macro getName] -> bank]} {
        continue
    }
    set macro_box [$macro getBBox]
    set macro_center [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    for {set bit 0} {$bit < 32} {incr bit} {
        set register [$block findInst "$bank.read_data\[$bit\]\$_DFFE_PP_"]
        if {$register eq "NULL"} {
            error "place: no read register $bit of $bank"
        }
        set pin_box [[$macro findITerm "dout1\[$bit\]"] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set depth [expr {round([lindex $read_depth [expr {$bit % 2}]] * $micron)}]
        if {[$pin_box yMin] > $macro_center} {
            set y [expr {[$pin_box yMax] + $depth}]
        } else {
            set y [expr {[$pin_box yMin] - $depth - [[$register getMaster] getHeight]}]
        }
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        $register setPlacementStatus FIRM
        incr read_count
    }
}
puts "place: $read_count read registers set beside their dout1 pins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY)

source flow/top/scan_stitch.tcl

# The regions only set where each unit starts, so repair buffers and
# legalization work without them.
foreach guide_group [$block getGroups] {
    odb::dbGroup_destroy $guide_group
}
foreach guide_region [$block getRegions] {
    odb::dbRegion_destroy $guide_region
}
global_placement -incremental -density $::env(PLACE_DENSITY)

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match u_bank_*.read_data* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

write_db $::env(FLOW_OUT)/3_global_place.odb
write_def $::env(FLOW_OUT)/3_global_place.def

