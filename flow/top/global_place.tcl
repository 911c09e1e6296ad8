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
# SRAM pin drivers
# ----------------------------------------------------------------------------
# A buffer beside every switching address, data and select pin, fixed before
# the logic is placed, so that the placer draws each pin's source to it.
source flow/top/sram_drivers.tcl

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
# spine left 740 um from the nearest spare. A group with several clusters is
# split by k-center (farthest first, then ten rounds of nearest-center
# assignment), so that each cluster stands among the registers it serves
# rather than in a west-to-east slice.
#
# The top's mix has one cell of each gate kind and two buf_8: its units are
# spread over 2.4 mm, so a fix there reads registers 100 to 300 um apart, and
# a size-1 gate or register drives only about 100 um within the slew limit.
# Each long net of a fix goes through a buf_8 at the end that is far from its
# driver, and the budget of about 2% then buys more clusters rather than a
# second gate of each kind.
set spare_mix {
    sky130_fd_sc_hd__sdfxtp_1        1
    sky130_fd_sc_hd__sdfrtp_1        1
    sky130_fd_sc_hd__sdfstp_1        1
    sky130_fd_sc_hd__nand2_1         1
    sky130_fd_sc_hd__nor2_1          1
    sky130_fd_sc_hd__inv_2           1
    sky130_fd_sc_hd__a21oi_1         1
    sky130_fd_sc_hd__o21ai_1         1
    sky130_fd_sc_hd__mux2_1          1
    sky130_fd_sc_hd__xor2_1          1
    sky130_fd_sc_hd__buf_8           2
    sky130_fd_sc_hd__dlygate4sd3_1   1
    sky130_fd_sc_hd__clkdlybuf4s25_1 1
    sky130_fd_sc_hd__diode_2         1
}

# Each register off C1 joins the first group with a pattern that matches its
# name. The count sums' input registers, iteration flags and stop-rule
# registers sit by the sequencer, away from their sums and entry totals, so
# they form a group of their own, with a cluster for each knot of them: the
# count and status path is where a late fix is most likely.
set spare_units {
    stream_in      {u_stream_in.*}                         2
    stream_out     {u_stream_out.*}                        2
    sequencer      {u_sequencer.*}                         2
    config         {u_config.*}                            2
    count_control  {u_count_sum.iteration_* u_count_sum.changed_q* u_count_sum.valid_q* u_count_sum.first_q*
                    u_count_sum.last_q* u_count_sum.entry_q* u_count_sum.entry_last_q*} 5
    count_sum      {u_count_sum.*}                         2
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
# Registers split into k parts by k-center on the Manhattan distance: the
# first center is the westmost register, each next one the register farthest
# from every center so far; then each register joins its nearest center and
# each center moves to the middle of its part, ten times. Parts come back
# west to east.
proc kcenter_split {registers k} {
    set points [lmap inst $registers {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set points [lsort -integer -index 1 [lsort -integer -index 2 $points]]
    set centers [list [lrange [lindex $points 0] 1 2]]
    while {[llength $centers] < $k} {
        set far -1
        set pick ""
        foreach point $points {
            lassign $point inst x y
            set near 1e30
            foreach center $centers {
                lassign $center cx cy
                set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$near > $far} {
                set far $near
                set pick [list $x $y]
            }
        }
        lappend centers $pick
    }
    for {set round 0} {$round < 10} {incr round} {
        set parts [lrepeat $k {}]
        foreach point $points {
            lassign $point inst x y
            set best 0
            set best_distance 1e30
            for {set c 0} {$c < $k} {incr c} {
                lassign [lindex $centers $c] cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $best_distance} {
                    set best $c
                    set best_distance $d
                }
            }
            lset parts $best [concat [lindex $parts $best] [list $point]]
        }
        for {set c 0} {$c < $k} {incr c} {
            set part [lindex $parts $c]
            if {$part eq {}} {
                continue
            }
            set sums [lmap point $part {expr {[lindex $point 1] + [lindex $point 2]}}]
            set differences [lmap point $part {expr {[lindex $point 1] - [lindex $point 2]}}]
            set u [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
            set v [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
            lset centers $c [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
        }
    }
    set order {}
    for {set c 0} {$c < $k} {incr c} {
        if {[lindex $parts $c] ne {}} {
            lappend order [list [lindex $centers $c 0] [lmap point [lindex $parts $c] {lindex $point 0}]]
        }
    }
    if {[llength $order] != $k} {
        error "spares: k-center left [expr {$k - [llength $order]}] of $k parts empty"
    }
    return [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
}

set root_clock [[$block findBTerm clk] getNet]
set spare_groups {}
foreach {label registers clusters} [concat [list port_channel $channel_registers 5] \
        [concat {*}[lmap {label pattern clusters} $spare_units {list $label $unit_registers($label) $clusters}]]] {
    if {$clusters == 1} {
        lappend spare_groups [list $label 1 $registers $root_clock]
        continue
    }
    set index 0
    foreach part [kcenter_split $registers $clusters] {
        lappend spare_groups [list ${label}_$index 1 $part $root_clock]
        incr index
    }
}
source flow/scripts/spares.tcl

source flow/top/scan_stitch.tcl

# The count control registers stay where their clusters were anchored
# through the incremental placement. Left free, iteration_changed moved to
# 135 um and more from every count control cluster, and the count-path trial
# then found no spare buffer within its driver's reach.
set held_registers $unit_registers(count_control)
foreach inst $held_registers {
    $inst setPlacementStatus FIRM
}
puts "place: [llength $held_registers] count control registers held through the incremental placement"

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
foreach inst $held_registers {
    $inst setPlacementStatus PLACED
}

write_db $::env(FLOW_OUT)/3_global_place.odb
write_def $::env(FLOW_OUT)/3_global_place.def

