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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters along the port channel C1 and beside each unit of the data flow
# and each bank's port registers, placed before the chains are stitched, so
# that their flops are scanned too. C1 holds the crossbar words and the
# partitions' counts across the whole die, which one cluster a unit on the
# spine left 740 um from the nearest spare. The count sums keep their entry
# totals east of their control registers, so each has a cluster.
set spare_mix {
    sky130_fd_sc_hd__sdfxtp_1        1
    sky130_fd_sc_hd__sdfrtp_1        1
    sky130_fd_sc_hd__sdfstp_1        1
    sky130_fd_sc_hd__nand2_1         2
    sky130_fd_sc_hd__nor2_1          2
    sky130_fd_sc_hd__inv_2           2
    sky130_fd_sc_hd__a21oi_1         1
    sky130_fd_sc_hd__o21ai_1         1
    sky130_fd_sc_hd__mux2_1          1
    sky130_fd_sc_hd__xor2_1          1
    sky130_fd_sc_hd__buf_8           1
    sky130_fd_sc_hd__dlygate4sd3_1   1
    sky130_fd_sc_hd__clkdlybuf4s25_1 1
    sky130_fd_sc_hd__diode_2         2
}

# Each register off C1 joins the first group with a pattern that matches its
# name. The count sums' input registers and iteration flags sit by the
# sequencer, away from their sums and entry totals, so they form a group of
# their own.
set spare_units {
    stream_in      {u_stream_in.*}                         2
    stream_out     {u_stream_out.*}                        2
    sequencer      {u_sequencer.*}                         2
    config         {u_config.*}                            1
    count_control  {u_count_sum.iteration_* u_count_sum.changed_q* u_count_sum.valid_q* u_count_sum.first_q*
                    u_count_sum.last_q* u_count_sum.entry_q* u_count_sum.entry_last_q*} 1
    count_sum      {u_count_sum.*}                         1
    bank_0         {u_bank_0.*}                            1
    bank_1         {u_bank_1.*}                            1
    bank_2         {u_bank_2.*}                            1
    bank_3         {u_bank_3.*}                            1
    bank_4         {u_bank_4.*}                            1
    bank_5         {u_bank_5.*}                            1
    bank_6         {u_bank_6.*}                            1
    bank_7         {u_bank_7.*}                            1
}
foreach {label pattern clusters} $spare_units {
    set unit_registers($label) {}
}
set channel_registers {}
lassign $region(c1) c1_x1 c1_y1 c1_x2 c1_y2
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 >= $c1_y1 * $micron} {
        lappend channel_registers $inst
        continue
    }
    set name [$inst getName]
    set found ""
    foreach {label patterns clusters} $spare_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $label
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found ne ""} {
        lappend unit_registers($found) $inst
    }
}
set root_clock [[$block findBTerm clk] getNet]
set spare_groups [list [list port_channel 5 $channel_registers $root_clock]]
foreach {label pattern clusters} $spare_units {
    lappend spare_groups [list $label $clusters $unit_registers($label) $root_clock]
}
source flow/scripts/spares.tcl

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

