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
# ----------------------------------------------------------------------------
# Count control registers
# ----------------------------------------------------------------------------
# The count sums' input registers, iteration flags and stop-rule registers
# stand by plan, each knot in the rows just above its cluster's anchor, and
# stay there until the incremental placement is done. On the routed 1.4 top
# the spine's columns at x = 800 to 975 um had 35 to 57% of their met1 to met3
# tracks in use within 50 um of these clusters, and the count path rehearsal
# found two changed pins walled in there. East of x = 1040 um the same map
# reads 2 to 8%, apart from a bus band at y = 1860 to 1930 um (15 to 20%).
set count_control_plan {
    count_control_0 {1060 2160} {u_count_sum.valid_q*}
    count_control_1 {1060 1810} {u_count_sum.iteration_changed* u_count_sum.iteration_done*}
    count_control_2 {1080 2030} {u_count_sum.changed_q*}
    count_control_3 {1130 1810} {u_count_sum.entry_q* u_count_sum.entry_last_q* u_count_sum.last_q*}
    count_control_4 {1080 1980} {u_count_sum.first_q*}
}
set count_control_rise 8.0

# Sets an instance centred at x on the row nearest y (um), in the row's own
# orientation
proc set_on_row {inst x y} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set site_width [[$row getSite] getWidth]
        set row_end [expr {$row_x + $site_width * [$row getSiteCount]}]
        set left [expr {$row_x + round(($x * $micron - $width / 2.0 - $row_x) / $site_width) * $site_width}]
        if {$left < $row_x || $left + $width > $row_end} {
            continue
        }
        set cost [expr {abs($row_y - $y * $micron)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "place: no row for [$inst getName] at ($x, $y)"
    }
    lassign $best cost left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
}

set held_registers {}
set count_control_knots {}
foreach {knot anchor patterns} $count_control_plan {
    set knot_registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend knot_registers $inst
                break
            }
        }
    }
    if {$knot_registers eq {}} {
        error "place: no count control register matches $patterns"
    }
    lassign $anchor anchor_x anchor_y
    set row_height [expr {[[[lindex $knot_registers 0] getMaster] getHeight] / double($micron)}]
    set k 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $knot_registers] {
        set_on_row $inst $anchor_x [expr {$anchor_y + $count_control_rise + $k * $row_height}]
        incr k
    }
    lappend held_registers {*}$knot_registers
    lappend count_control_knots $knot $anchor $knot_registers
}
puts "place: [llength $held_registers] count control registers set by plan"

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
# The clusters are placed before the chains are stitched, so that their
# flops are scanned too, and placed again once the unit regions are gone.
# Eleven stand by plan or beside a unit: five at the count control knots,
# one at the parser's header decode, and one at the median of the parser's
# header registers, the sending stream end, the sequencer's entries, the
# configuration and the count sums' totals. The other seventeen cover the die: k-center over every
# top register, with the eleven as fixed centers, puts each at the middle of
# its part, so that the banks' port registers, the crossbars, the port
# channel C1 and the reset synchronizer by the rst_n pin all lie within the
# reach limit. The groups of 1.4, each unit and each bank with clusters of
# its own at the median of its registers, left registers 500 to 860 um from
# every cluster (Manhattan).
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
# The parser's and the sequencer's clusters stand among their header and
# entry registers, which a fix is likely to read: at the median of all their
# registers they stood 325 to 420 um from some of them, beyond what any size
# of those flip-flops drives.
set unit_clusters {
    stream_in  {u_stream_in.header_*}
    stream_out {u_stream_out.*}
    sequencer  {u_sequencer.entry_*}
    config     {u_config.*}
    count_sum  {u_count_sum.*}
}
set cover_clusters 17
set reach_limit 500.0
set decode_limit 160.0

# Registers split into k parts by k-center on the Manhattan distance: the
# first center is the westmost register (or the fixed centers given), each
# next one the register farthest from every center so far; then each
# register joins its nearest center and each center that is not fixed moves
# to the middle of its part, ten times. Returns {center part} of the new
# centers, west to east.
proc kcenter_split {registers k {fixed {}}} {
    set points [lmap inst $registers {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set points [lsort -integer -index 1 [lsort -integer -index 2 $points]]
    set centers $fixed
    if {$centers eq {}} {
        set centers [list [lrange [lindex $points 0] 1 2]]
    }
    set first [llength $fixed]
    while {[llength $centers] < $first + $k} {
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
    set count [llength $centers]
    for {set round 0} {$round < 10} {incr round} {
        set parts [lrepeat $count {}]
        foreach point $points {
            lassign $point inst x y
            set best 0
            set best_distance 1e30
            for {set c 0} {$c < $count} {incr c} {
                lassign [lindex $centers $c] cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $best_distance} {
                    set best $c
                    set best_distance $d
                }
            }
            lset parts $best [concat [lindex $parts $best] [list $point]]
        }
        for {set c $first} {$c < $count} {incr c} {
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
    for {set c $first} {$c < $count} {incr c} {
        if {[lindex $parts $c] ne {}} {
            lappend order [list [lindex $centers $c] [lmap point [lindex $parts $c] {lindex $point 0}]]
        }
    }
    if {[llength $order] != $k} {
        error "spares: k-center left [expr {$k - [llength $order]}] of $k parts empty"
    }
    return [lsort -integer -index {0 0} $order]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median_place {registers} {
    set xs [lsort -integer [lmap inst $registers {lindex [centre_of $inst] 0}]]
    set ys [lsort -integer [lmap inst $registers {lindex [centre_of $inst] 1}]]
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# The header decode is every gate that reads two or more header_kind
# registers; its place is their median.
proc header_decode {} {
    set reads [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_stream_in.header_kind* [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$load findITerm CLK] eq "NULL" && ![string match spare_* [$load getName]]} {
                dict incr reads $load
            }
        }
    }
    set decode [dict keys [dict filter $reads value {[2-9]}]]
    if {$decode eq {}} {
        error "spares: no gate reads two header_kind registers"
    }
    return [median_place $decode]
}

lassign $region(c1) c1_x1 c1_y1 c1_x2 c1_y2
set top_registers [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] eq "CORE" ? $inst : ""}
}] ""]

# An anchor on a block or its halo moves to the nearest point outside, since
# the rows there lie only beside the block. The placement can leave a few
# registers over a bank's edge.
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set inst_halo [$inst getHalo]
        set grow [expr {round(1.0 * $micron)}]
        if {$inst_halo ne "NULL"} {
            incr grow [expr {max([$inst_halo xMin], [$inst_halo yMin], [$inst_halo xMax], [$inst_halo yMax])}]
        }
        lappend block_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
}
proc outside_blocks {place} {
    lassign $place x y
    foreach box $::block_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set exits [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] step x y
        }
    }
    return [list $x $y]
}

# Anchors of every cluster but the count control ones, as {label registers
# anchor}, on the placement as it stands: the header decode, the median of
# each unit's registers off C1, then the cover parts, each at its middle.
proc spare_anchors_now {} {
    set fixed [lmap {knot anchor registers} $::count_control_knots {
        lmap value $anchor {expr {round($value * $::micron)}}
    }]
    set header [outside_blocks [header_decode]]
    set anchors [list [list stream_in_header {} $header]]
    lappend fixed $header
    foreach {label pattern} $::unit_clusters {
        set part {}
        foreach inst $::top_registers {
            if {[string match $pattern [$inst getName]] && $inst ni $::held_registers
                && [lindex [centre_of $inst] 1] < $::c1_y1 * $::micron} {
                lappend part $inst
            }
        }
        set place [outside_blocks [median_place $part]]
        lappend anchors [list ${label}_0 $part $place]
        lappend fixed $place
    }
    set index 0
    foreach split [kcenter_split $::top_registers $::cover_clusters $fixed] {
        lassign $split center part
        lappend anchors [list cover_$index $part [outside_blocks $center]]
        incr index
    }
    return $anchors
}

# First places
set root_clock [[$block findBTerm clk] getNet]
set spare_groups {}
foreach {knot anchor registers} $count_control_knots {
    lappend spare_groups [list $knot 1 $registers $root_clock [lmap value $anchor {expr {round($value * $micron)}}]]
}
foreach anchor_entry [spare_anchors_now] {
    lassign $anchor_entry label part place
    lappend spare_groups [list $label 1 $part $root_clock $place]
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

# ----------------------------------------------------------------------------
# Places on the placement without regions
# ----------------------------------------------------------------------------
# Registers moved up to 300 um when the regions went, some of them beyond
# reach of every cluster, so every cluster but the count control ones is
# anchored again and moved. A cover cluster keeps its cells and goes to the
# nearest new part.
set moves [dict create]
set cover_places {}
foreach anchor_entry [spare_anchors_now] {
    lassign $anchor_entry label part place
    if {[string match cover_* $label]} {
        lappend cover_places $place
    } else {
        dict set moves spare_${label}_0 $place
    }
}
set cover_left [lsearch -all -inline [array names spare_cluster_cells] spare_cover_*]
while {$cover_left ne {}} {
    set best ""
    foreach cluster $cover_left {
        lassign [centre_of [lindex $spare_cluster_cells($cluster) 0]] x y
        for {set k 0} {$k < [llength $cover_places]} {incr k} {
            lassign [lindex $cover_places $k] px py
            set d [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $cluster $k]
            }
        }
    }
    lassign $best d cluster k
    dict set moves $cluster [lindex $cover_places $k]
    set cover_places [lreplace $cover_places $k $k]
    set cover_left [lsearch -all -inline -not -exact $cover_left $cluster]
}
dict for {cluster place} $moves {
    move_spare_cluster $cluster {*}$place
}
puts "place: [dict size $moves] clusters anchored again on the placement without regions"

# ----------------------------------------------------------------------------
# Room at the clusters
# ----------------------------------------------------------------------------
# Each cluster's outline grown by the margin is a soft blockage that holds
# the last incremental placement to the density below, so that a fix's wires
# find free tracks beside its spares. Only global placement reads the
# density; the later stages read the blockages as the windows whose cells
# they pad (flow/top/spare_room.tcl). A soft blockage that keeps its density
# cannot be written to DEF, so the density is dropped after the placement.
set room_margin 15.0
set room_density 50.0
set room_blockages {}
foreach cluster $spare_cluster_order {
    set boxes [lmap inst $spare_cluster_cells($cluster) {$inst getBBox}]
    set margin [expr {round($room_margin * $micron)}]
    set room [odb::dbBlockage_create $block \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
    $room setSoft
    $room setMaxDensity $room_density
    lappend room_blockages $room
}
puts "place: [llength $room_blockages] cluster windows held to $room_density% density"

# Every top flip-flop outside the cluster windows stays where it is through
# the incremental placement that makes room at the moved clusters, so that
# the reach holds, and so do the header registers, which keep the header
# decode by its cluster; clock gates stay free. The count control registers stay
# where the plan set them: left free in 1.2, iteration_changed moved 135 um
# from every count control cluster, and the count-path trial then found no
# spare buffer within its driver's reach.
set moved_registers {}
foreach inst $top_registers {
    if {![regexp {^sky130_fd_sc_hd__s?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
        || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [centre_of $inst] x y
    set in_room 0
    foreach room $room_blockages {
        set window [$room getBBox]
        if {$x > [$window xMin] && $x < [$window xMax] && $y > [$window yMin] && $y < [$window yMax]} {
            set in_room 1
            break
        }
    }
    if {!$in_room || [string match u_stream_in.header_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend moved_registers $inst
    }
}
puts "place: [llength $moved_registers] registers held through the incremental placement"

global_placement -incremental -density $::env(PLACE_DENSITY)

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match u_bank_*.read_data* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [concat $held_registers $moved_registers] {
    $inst setPlacementStatus PLACED
}

# Density of the movable cells in each window
set densities {}
foreach room $room_blockages {
    set window [$room getBBox]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [centre_of $inst] x y
        if {$x > [$window xMin] && $x < [$window xMax] && $y > [$window yMin] && $y < [$window yMax]} {
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
    lappend densities [expr {100.0 * $area / ([$window getDX] * double([$window getDY]))}]
    $room setMaxDensity 0
}
puts [format "place: cell density in the cluster windows %.1f%% on average, %.1f%% at most" \
    [expr {[::tcl::mathop::+ {*}$densities] / [llength $densities]}] [tcl::mathfunc::max {*}$densities]]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every top flip-flop must stand within the reach limit of a cluster's centre
# (Manhattan, cell centres), and the header cluster within its limit of the
# header decode.
set centres [dict create]
foreach cluster [array names spare_cluster_cells] {
    set places [lmap inst $spare_cluster_cells($cluster) {centre_of $inst}]
    dict set centres $cluster [list [expr {[::tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}] \
        [expr {[::tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]]
}
set distances {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [centre_of $inst] x y
    set near 1e30
    set nearest ""
    dict for {cluster centre} $centres {
        lassign $centre cx cy
        set d [expr {(abs($x - $cx) + abs($y - $cy)) / double($micron)}]
        if {$d < $near} {
            set near $d
            set nearest $cluster
        }
    }
    lappend distances [list $near [$inst getName] $nearest]
}
set distances [lsort -real -decreasing -index 0 $distances]
lassign [lindex $distances 0] reach farthest nearest
puts [format "place: reach %.1f um over %d registers (%s to %s)" $reach [llength $distances] $farthest $nearest]
set over {}
foreach distance $distances {
    if {[lindex $distance 0] <= $reach_limit} {
        break
    }
    lappend over $distance
}
if {$over ne {}} {
    foreach distance [lrange $over 0 9] {
        puts [format "place: %s is %.1f um from its nearest cluster %s" [lindex $distance 1] [lindex $distance 0] [lindex $distance 2]]
    }
    error "place: [llength $over] registers lie beyond the reach limit of $reach_limit um"
}
lassign [header_decode] decode_x decode_y
lassign [dict get $centres spare_stream_in_header_0] header_x header_y
set decode_distance [expr {(abs($header_x - $decode_x) + abs($header_y - $decode_y)) / double($micron)}]
puts [format "place: spare_stream_in_header_0 stands %.1f um from the header decode" $decode_distance]
if {$decode_distance > $decode_limit} {
    error "place: the header cluster lies beyond $decode_limit um of the header decode"
}

write_spare_plan $::env(FLOW_OUT)/spares_plan.json
write_db $::env(FLOW_OUT)/3_global_place.odb
write_def $::env(FLOW_OUT)/3_global_place.def
