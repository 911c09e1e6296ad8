# ============================================================================
# sram_drivers.tcl
# A buffer beside every switching SRAM input pin, fixed before global placement
# ============================================================================

# Each address, data and select pin of every bank gets a buffer of its own,
# placed on the free site nearest the pin just outside the bank's halo, so
# that the pin's wire is a few um long and its slew stays within the macro's
# characterized range (floorplan document, section 12). The pins are found by
# query on the macro instances. A pin tied by a tie cell switches never and
# keeps its tie. The buffers and their output nets carry dont_touch and the
# buffers stay FIRM, so that no later repair resizes, removes or moves them,
# and no repair buffer comes between a driver and its pin.

set drv_master_name sky130_fd_sc_hd__buf_8
set drv_classes {addr0 addr1 din0 csb0 csb1 web0}
# Rows searched on each side of the pin, and the weight of one um across rows
set drv_row_span 12
set drv_row_weight 2.0

set drv_block [ord::get_db_block]
set drv_micron [$drv_block getDbUnitsPerMicron]
set drv_master [[ord::get_db] findMaster $drv_master_name]
if {$drv_master eq "NULL"} {
    error "sram drivers: no master $drv_master_name"
}
set drv_width [$drv_master getWidth]
set drv_height [$drv_master getHeight]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every fixed cell with its halo and every placement blockage takes its sites.
set drv_rows {}
foreach row [$drv_block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    lappend drv_rows [list $row_x $row_y [$site getWidth] [$site getHeight] \
        [expr {$row_x + [$site getWidth] * [$row getSiteCount]}] [$row getOrient]]
}
set drv_obstacles {}
foreach inst [$drv_block getInsts] {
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
    lappend drv_obstacles [list $x1 $y1 $x2 $y2]
}
foreach blockage [$drv_block getBlockages] {
    set box [$blockage getBBox]
    lappend drv_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set drv_taken [dict create]
for {set r 0} {$r < [llength $drv_rows]} {incr r} {
    lassign [lindex $drv_rows $r] row_x row_y site_width site_height
    set spans {}
    foreach obstacle $drv_obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$y1 < $row_y + $site_height && $y2 > $row_y} {
            lappend spans [list $x1 $x2]
        }
    }
    dict set drv_taken $r $spans
}

# Left edge of the free run of sites in row r nearest to x for a cell of the
# given width, or -1
proc drv_free_site {r width x} {
    lassign [lindex $::drv_rows $r] row_x row_y site_width site_height row_end
    set spans [lsort -integer -index 0 [dict get $::drv_taken $r]]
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

# Rows by their y, to find the rows near a pin
set drv_rows_at [dict create]
for {set r 0} {$r < [llength $drv_rows]} {incr r} {
    dict lappend drv_rows_at [lindex $drv_rows $r 1] $r
}
set drv_row_ys [lsort -integer [dict keys $drv_rows_at]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc drv_is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set drv_pins {}
set drv_tied {}
set drv_macros 0
foreach macro [$drv_block getInsts] {
    if {![regexp {^(u_bank_[0-9]+)\.u_sram\.u_macro$} [$macro getName] -> bank]} {
        continue
    }
    incr drv_macros
    foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^([a-z]+[0-9])} $pin_name -> class] || $class ni $drv_classes} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "sram drivers: [$macro getName]/$pin_name has no net"
        }
        if {[drv_is_tied $net]} {
            lappend drv_tied "[$macro getName]/$pin_name"
            continue
        }
        lappend drv_pins [list $bank $macro $iterm $pin_name]
    }
}
if {$drv_macros != 8} {
    error "sram drivers: $drv_macros banks found, expected 8"
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set drv_count 0
set drv_worst 0.0
set drv_report {}
foreach drv_entry $drv_pins {
    lassign $drv_entry bank macro iterm pin_name
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The free site nearest the pin, counting rows away from it double
    set best ""
    set best_cost 1e30
    set near [lsearch -integer -bisect $drv_row_ys $py]
    set from [expr {max(0, $near - $drv_row_span)}]
    set to [expr {min([llength $drv_row_ys] - 1, $near + $drv_row_span)}]
    set candidates {}
    foreach row_y [lrange $drv_row_ys $from $to] {
        lappend candidates {*}[dict get $drv_rows_at $row_y]
    }
    foreach r $candidates {
        set row_y [lindex $drv_rows $r 1]
        set x [drv_free_site $r $drv_width $px]
        if {$x < 0} {
            continue
        }
        set dy [expr {abs($row_y + $drv_height / 2.0 - $py)}]
        set cost [expr {abs($x + $drv_width / 2.0 - $px) + $drv_row_weight * $dy}]
        if {$cost < $best_cost} {
            set best [list $r $x]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "sram drivers: no free site near [$macro getName]/$pin_name"
    }
    lassign $best r x
    lassign [lindex $drv_rows $r] row_x row_y site_width site_height row_end orient
    dict lappend drv_taken $r [list $x [expr {$x + $drv_width}]]

    # Buffer and its net in front of the pin
    regsub -all {[\[\]]} $pin_name _ pin_tag
    set pin_tag [string trimright $pin_tag _]
    set name "sram_drv_${bank}_$pin_tag"
    set old_net [$iterm getNet]
    set new_net [odb::dbNet_create $drv_block $name]
    set buffer [odb::dbInst_create $drv_block $drv_master $name]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm X] connect $new_net
    $buffer setOrient $orient
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $new_net setDoNotTouch 1

    set box [$buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)) / double($drv_micron)}]
    set drv_worst [expr {max($drv_worst, $distance)}]
    lappend drv_report [format "%-34s %-12s %8.2f %8.2f %7.2f" $name $pin_name \
        [expr {$x / double($drv_micron)}] [expr {$row_y / double($drv_micron)}] $distance]
    incr drv_count
}
global_connect

puts "sram drivers: $drv_count [string map {sky130_fd_sc_hd__ {}} $drv_master_name] at the pins of $drv_macros banks,\
    [llength $drv_tied] tied pins left to their ties, worst centre distance [format %.2f $drv_worst] um"
set stream [open $::env(FLOW_OUT)/sram_drivers.rpt w]
puts $stream "# Buffers at the SRAM input pins, written by flow/top/sram_drivers.tcl"
puts $stream [format "# %-32s %-12s %8s %8s %7s" buffer pin "x (um)" "y (um)" "to pin"]
puts $stream [join $drv_report \n]
puts $stream "# tied: [join $drv_tied { }]"
close $stream

# The names above stay out of the scripts that follow.
unset -nocomplain inst box x1 y1 x2 y2 inst_halo row row_x row_y site r spans obstacle blockage macro bank \
    iterm pin_name class net pin_box px py best best_cost near from to candidates x dy cost site_width \
    site_height row_end orient pin_tag name old_net new_net buffer distance stream drv_entry
