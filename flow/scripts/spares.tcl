# ============================================================================
# spares.tcl
# Spare cell clusters, fixed beside the logic
# ============================================================================

# Expects spare_mix (master and count a cluster) and spare_groups (label,
# cluster count, registers, clock net and, for a group of one cluster, an
# optional anchor in database units), and writes
# $::env(FLOW_OUT)/spares_plan.json. Leaves the cells of each cluster in
# spare_cluster_cells, and move_spare_cluster and write_spare_plan for a
# caller that places clusters again.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master sky130_fd_sc_hd__conb_1

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every fixed cell, macro halo and placement blockage takes its sites, so a
# cluster lands only where the detailed placer could have put it.
set spare_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set row_width [expr {[$site getWidth] * [$row getSiteCount]}]
    lappend spare_rows [list $row_x $row_y [$site getWidth] [$site getHeight] [expr {$row_x + $row_width}] [$row getOrient]]
}

set spare_obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set inst_halo [$inst getHalo]
    if {$inst_halo ne "NULL"} {
        set x1 [expr {$x1 - [$inst_halo xMin]}]
        set y1 [expr {$y1 - [$inst_halo yMin]}]
        set x2 [expr {$x2 + [$inst_halo xMax]}]
        set y2 [expr {$y2 + [$inst_halo yMax]}]
    }
    lappend spare_obstacles [list $x1 $y1 $x2 $y2]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare_taken [dict create]
for {set r 0} {$r < [llength $spare_rows]} {incr r} {
    lassign [lindex $spare_rows $r] row_x row_y site_width site_height row_end
    set spans {}
    foreach obstacle $spare_obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$y1 < $row_y + $site_height && $y2 > $row_y} {
            lappend spans [list $x1 $x2]
        }
    }
    dict set spare_taken $r $spans
}

# Left edge of the free run of sites nearest to x in row r, or -1
proc free_site {r width x} {
    lassign [lindex $::spare_rows $r] row_x row_y site_width site_height row_end
    set spans [lsort -integer -index 0 [dict get $::spare_taken $r]]
    set best -1
    set best_cost 1e30
    set start $row_x
    foreach span [concat $spans [list [list $row_end $row_end]]] {
        lassign $span x1 x2
        set gap_end [expr {min($x1, $row_end)}]
        set first [expr {$row_x + (($start - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$row_x + (($gap_end - $width - $row_x) / $site_width) * $site_width}]
        if {$last >= $first} {
            set wanted [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site_width) * $site_width}]
            set pick [expr {min(max($wanted, $first), $last)}]
            set cost [expr {abs($pick + $width / 2 - $x)}]
            if {$cost < $best_cost} {
                set best $pick
                set best_cost $cost
            }
        }
        set start [expr {max($start, $x2)}]
    }
    return $best
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
# A group's registers are split west to east into as many parts as it has
# clusters, and each cluster stands at the median place of its part. Its
# flops take the clock net that the group names.
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set spare_anchors {}
foreach spare_group $spare_groups {
    lassign $spare_group label clusters group_registers group_clock group_anchor
    if {$group_anchor ne ""} {
        if {$clusters != 1} {
            error "spares: group $label has an anchor for $clusters clusters"
        }
        lappend spare_anchors [list spare_${label}_0 {*}$group_anchor $group_clock]
        continue
    }
    if {[llength $group_registers] < $clusters} {
        error "spares: group $label has [llength $group_registers] registers for $clusters clusters"
    }
    set group_places [lsort -integer -index 1 [lmap inst $group_registers {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]]
    for {set k 0} {$k < $clusters} {incr k} {
        set part [lrange $group_places [expr {[llength $group_places] * $k / $clusters}] [expr {[llength $group_places] * ($k + 1) / $clusters - 1}]]
        lappend spare_anchors [list spare_${label}_$k [median [lmap place $part {lindex $place 1}]] \
            [median [lmap place $part {lindex $place 2}]] $group_clock]
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Places a cluster's cells, widest first, each on the free site nearest the
# anchor within 30 rows, and keeps the sites that each one takes.
proc place_spare_cluster {cluster cells ax ay} {
    set micron $::micron
    set rows_by_distance {}
    for {set r 0} {$r < [llength $::spare_rows]} {incr r} {
        lassign [lindex $::spare_rows $r] row_x row_y site_width site_height
        lappend rows_by_distance [list $r [expr {abs($row_y + $site_height / 2.0 - $ay)}]]
    }
    set rows_by_distance [lsort -real -index 1 $rows_by_distance]
    set cell_order [lsort -decreasing -integer -index 1 [lmap inst $cells {list $inst [[$inst getMaster] getWidth]}]]
    foreach cell_entry $cell_order {
        lassign $cell_entry inst width
        set pad [expr {[[$inst getMaster] getName] eq $::tie_master}]
        set best ""
        set best_cost 1e30
        foreach row_entry [lrange $rows_by_distance 0 29] {
            lassign $row_entry r dy
            set site_width [lindex $::spare_rows $r 2]
            set padded [expr {$width + 2 * $pad * $site_width}]
            set x [free_site $r $padded $ax]
            if {$x < 0} {
                continue
            }
            set cost [expr {abs($x + $padded / 2 - $ax) + 2.0 * $dy}]
            if {$cost < $best_cost} {
                set best [list $r $x $padded [expr {$x + $pad * $site_width}]]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "spares: no free site for [$inst getName] near ([expr {$ax / double($micron)}], [expr {$ay / double($micron)}])"
        }
        lassign $best r x padded cell_x
        lassign [lindex $::spare_rows $r] row_x row_y site_width site_height row_end orient
        set span [list $x [expr {$x + $padded}]]
        dict lappend ::spare_taken $r $span
        set ::spare_span([$inst getName]) [list $r $span]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
    }
}

# Takes a placed cluster off its sites and places it again at a new anchor.
proc move_spare_cluster {cluster ax ay} {
    foreach inst $::spare_cluster_cells($cluster) {
        lassign $::spare_span([$inst getName]) r span
        set spans [dict get $::spare_taken $r]
        dict set ::spare_taken $r [lreplace $spans [lsearch -exact $spans $span] [lsearch -exact $spans $span]]
    }
    place_spare_cluster $cluster $::spare_cluster_cells($cluster) $ax $ay
}

# The plan of every cluster's cells as they stand
proc write_spare_plan {path} {
    set micron $::micron
    set entries {}
    foreach cluster $::spare_cluster_order {
        foreach inst $::spare_cluster_cells($cluster) {
            set box [$inst getBBox]
            lappend entries [format {{"name": "%s", "master": "%s", "cluster": "%s", "x": %.3f, "y": %.3f, "location": [%d, %d], "orient": "%s"}} \
                [$inst getName] [[$inst getMaster] getName] $cluster \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
                [$box xMin] [$box yMin] [$inst getOrient]]
        }
    }
    set stream [open $path w]
    puts $stream "\[\n  [join $entries ",\n  "]\n\]"
    close $stream
}

set spare_count 0
set spare_cluster_order {}
set spare_cells {}
set spare_nets {}
foreach anchor $spare_anchors {
    lassign $anchor cluster ax ay cluster_clock

    # Tie cell and its nets
    set low [odb::dbNet_create $block "${cluster}_low"]
    set high [odb::dbNet_create $block "${cluster}_high"]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${cluster}_tie"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cluster_cells [list $tie]

    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        regsub {^sky130_fd_sc_hd__} $master_name {} kind
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master "${cluster}_${kind}_$k"]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch -- [$mterm getName] {
                    SCD     { }
                    CLK     { $iterm connect $cluster_clock }
                    SCE     { $iterm connect $scan_enable }
                    RESET_B -
                    SET_B   { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            # The chain continues from a spare flop's own output net.
            if {[$inst findITerm Q] ne "NULL"} {
                [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_q"]
            }
            lappend cluster_cells $inst
            incr spare_count
        }
    }

    place_spare_cluster $cluster $cluster_cells $ax $ay

    lappend spare_cells {*}$cluster_cells
    lappend spare_nets $low $high
    set spare_cluster_cells($cluster) $cluster_cells
    lappend spare_cluster_order $cluster
}
global_connect

# Gates and ties stay as created. Flip-flops are left to the tree builder
# until it has run, because a dont_touch sink stops it.
foreach inst $spare_cells {
    if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: $spare_count spare cells in [llength $spare_anchors] clusters"

write_spare_plan $::env(FLOW_OUT)/spares_plan.json
