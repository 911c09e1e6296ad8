# ============================================================================
# sram_drivers.tcl
# Two-stage drivers at every switching SRAM input pin, fixed before placement
# ============================================================================

# Each address, data and select pin of every bank gets a driver of its own:
# a clkinv_8 on the free site nearest the pin just outside the bank's halo,
# fed by a bufinv_8 on the free site nearest that inverter. The macro counts
# slew from 10% to 90% and the cells from 20% to 80%, so its 0.04 ns is
# 0.03 ns in the cells' terms; the clkinv_8 gives that at tt only from an
# input slew below about 0.08 ns, and the bufinv_8, whose output does not
# follow its own input slew, gives it that whatever comes from the logic
# (floorplan document, section 12). The pins are found by query on the macro
# instances. A pin tied by a tie cell switches never and keeps its tie. The
# cells and their two nets carry dont_touch and the cells stay FIRM, so that
# no later repair resizes, removes or moves them, and no repair buffer comes
# between a driver and its pin.

set drv_final_name sky130_fd_sc_hd__clkinv_8
set drv_first_name sky130_fd_sc_hd__bufinv_8
set drv_classes {addr0 addr1 din0 csb0 csb1 web0}
# Rows searched on each side of a target, and the weight of one um across rows
set drv_row_span 12
set drv_row_weight 2.0

set drv_block [ord::get_db_block]
set drv_micron [$drv_block getDbUnitsPerMicron]
foreach role {final first} {
    set drv_master($role) [[ord::get_db] findMaster [set drv_${role}_name]]
    if {$drv_master($role) eq "NULL"} {
        error "sram drivers: no master [set drv_${role}_name]"
    }
}
set drv_height [$drv_master(final) getHeight]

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
# Drivers
# ----------------------------------------------------------------------------
# The free site nearest the point (x, y) for a cell of the given width,
# counting rows away from it double, taken at once; {row x} or an error
proc drv_take_site {width x y what} {
    set best ""
    set best_cost 1e30
    set near [lsearch -integer -bisect $::drv_row_ys $y]
    set from [expr {max(0, $near - $::drv_row_span)}]
    set to [expr {min([llength $::drv_row_ys] - 1, $near + $::drv_row_span)}]
    foreach row_y [lrange $::drv_row_ys $from $to] {
        foreach r [dict get $::drv_rows_at $row_y] {
            set site_x [drv_free_site $r $width $x]
            if {$site_x < 0} {
                continue
            }
            set dy [expr {abs($row_y + $::drv_height / 2.0 - $y)}]
            set cost [expr {abs($site_x + $width / 2.0 - $x) + $::drv_row_weight * $dy}]
            if {$cost < $best_cost} {
                set best [list $r $site_x]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "sram drivers: no free site near $what"
    }
    lassign $best r site_x
    dict lappend ::drv_taken $r [list $site_x [expr {$site_x + $width}]]
    return $best
}

# A cell of the role's master at a taken site, FIRM; dont_touch comes once
# it is connected
proc drv_place {role name site} {
    lassign $site r x
    lassign [lindex $::drv_rows $r] row_x row_y site_width site_height row_end orient
    set inst [odb::dbInst_create $::drv_block $::drv_master($role) $name]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    return $inst
}

proc drv_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc drv_um {distance} {
    format %.2f [expr {$distance / double($::drv_micron)}]
}

set drv_final_width [$drv_master(final) getWidth]
set drv_first_width [$drv_master(first) getWidth]

# ----------------------------------------------------------------------------
# Clock pin drivers
# ----------------------------------------------------------------------------
# Each clk0 and clk1 pin gets an inverter pair of its own at the macro's
# edge, ahead of the data pins so that it takes the nearest site. The final
# clkinv_8 keeps the pin within 0.060 ns at ss and 0.040 ns at tt and ff for
# the pin and up to 9.5 fF of wire, given a first stage no weaker than a
# clkinv_4 (floorplan document, clock pin drivers). The first stage of clk1
# is sized later against the read registers' hold margin, so it stays free
# of dont_touch until the tree stands: the tree builder moves its input.
set drv_clock_first {clk0 sky130_fd_sc_hd__clkinv_8 clk1 sky130_fd_sc_hd__clkinv_4}
set drv_clock_count 0
foreach macro [$drv_block getInsts] {
    if {![regexp {^(u_bank_[0-9]+)\.u_sram\.u_macro$} [$macro getName] -> bank]} {
        continue
    }
    foreach pin_name {clk0 clk1} {
        set iterm [$macro findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "sram drivers: [$macro getName]/$pin_name is not on the clock net"
        }
        set drv_tag ${bank}_$pin_name
        lassign [drv_center $iterm] drv_px drv_py
        set drv_final [drv_place final sram_drv_$drv_tag \
            [drv_take_site $drv_final_width $drv_px $drv_py "[$macro getName]/$pin_name"]]
        set first_master [[ord::get_db] findMaster [dict get $drv_clock_first $pin_name]]
        lassign [drv_center [$drv_final findITerm A]] drv_ax drv_ay
        set drv_site [drv_take_site [$first_master getWidth] $drv_ax $drv_ay "sram_drv_$drv_tag"]
        lassign $drv_site r x
        lassign [lindex $drv_rows $r] row_x row_y site_width site_height row_end orient
        set drv_first [odb::dbInst_create $drv_block $first_master sram_pre_$drv_tag]
        $drv_first setOrient $orient
        $drv_first setLocation $x $row_y
        $drv_first setPlacementStatus FIRM

        set drv_middle [odb::dbNet_create $drv_block sram_mid_$drv_tag]
        set drv_pin_net [odb::dbNet_create $drv_block sram_pin_$drv_tag]
        foreach object [list $drv_middle $drv_pin_net] {
            $object setSigType CLOCK
        }
        $iterm disconnect
        $iterm connect $drv_pin_net
        [$drv_first findITerm A] connect $net
        [$drv_first findITerm Y] connect $drv_middle
        [$drv_final findITerm A] connect $drv_middle
        [$drv_final findITerm Y] connect $drv_pin_net
        foreach object [list $drv_final $drv_middle $drv_pin_net] {
            $object setDoNotTouch 1
        }
        lassign [drv_center [$drv_final findITerm Y]] drv_yx drv_yy
        puts [format "sram drivers: %s/%s driven by %s and clkinv_8, %s um from the pin" [$macro getName] $pin_name \
            [dict get $drv_clock_first $pin_name] [drv_um [expr {abs($drv_yx - $drv_px) + abs($drv_yy - $drv_py)}]]]
        incr drv_clock_count
    }
}
if {$drv_clock_count != 16} {
    error "sram drivers: $drv_clock_count clock pins driven, expected 16"
}

# ----------------------------------------------------------------------------
# Data pin drivers
# ----------------------------------------------------------------------------
# Every final inverter first, so that each takes the site nearest its pin,
# then each first stage beside its inverter.
set drv_placed {}
foreach drv_entry $drv_pins {
    lassign $drv_entry bank macro iterm pin_name
    lassign [drv_center $iterm] drv_px drv_py
    regsub -all {[\[\]]} $pin_name _ drv_tag
    set drv_tag "${bank}_[string trimright $drv_tag _]"
    set drv_final [drv_place final sram_drv_$drv_tag \
        [drv_take_site $drv_final_width $drv_px $drv_py "[$macro getName]/$pin_name"]]
    lappend drv_placed [list $drv_entry $drv_tag $drv_final]
}
set drv_report {}
set drv_worst_final 0
set drv_worst_first 0
foreach drv_item $drv_placed {
    lassign $drv_item drv_entry drv_tag drv_final
    lassign $drv_entry bank macro iterm pin_name
    lassign [drv_center [$drv_final findITerm A]] drv_ax drv_ay
    set drv_first [drv_place first sram_pre_$drv_tag \
        [drv_take_site $drv_first_width $drv_ax $drv_ay "sram_drv_$drv_tag"]]

    # Nets: logic to the first stage, first stage to the inverter, inverter to
    # the pin. A net may not share its name with a cell in the written
    # netlist.
    set drv_logic [$iterm getNet]
    set drv_middle [odb::dbNet_create $drv_block sram_mid_$drv_tag]
    set drv_pin_net [odb::dbNet_create $drv_block sram_pin_$drv_tag]
    $iterm disconnect
    $iterm connect $drv_pin_net
    [$drv_first findITerm A] connect $drv_logic
    [$drv_first findITerm Y] connect $drv_middle
    [$drv_final findITerm A] connect $drv_middle
    [$drv_final findITerm Y] connect $drv_pin_net
    foreach object [list $drv_first $drv_final $drv_middle $drv_pin_net] {
        $object setDoNotTouch 1
    }

    lassign [drv_center $iterm] drv_px drv_py
    lassign [drv_center [$drv_final findITerm Y]] drv_yx drv_yy
    lassign [drv_center [$drv_first findITerm Y]] drv_fx drv_fy
    set drv_to_pin [expr {abs($drv_yx - $drv_px) + abs($drv_yy - $drv_py)}]
    set drv_to_final [expr {abs($drv_fx - $drv_ax) + abs($drv_fy - $drv_ay)}]
    set drv_worst_final [expr {max($drv_worst_final, $drv_to_pin)}]
    set drv_worst_first [expr {max($drv_worst_first, $drv_to_final)}]
    lappend drv_report [format "%-30s %-12s %9s %9s %7s %7s" sram_drv_$drv_tag $pin_name \
        [drv_um [lindex [$drv_final getLocation] 0]] [drv_um [lindex [$drv_final getLocation] 1]] \
        [drv_um $drv_to_pin] [drv_um $drv_to_final]]
}
global_connect

set drv_count [llength $drv_placed]
puts "sram drivers: $drv_count pins of $drv_macros banks driven by bufinv_8 and clkinv_8,\
    [llength $drv_tied] tied pins left to their ties; output pin to SRAM pin at most [drv_um $drv_worst_final] um,\
    first stage to inverter at most [drv_um $drv_worst_first] um"
set stream [open $::env(FLOW_OUT)/sram_drivers.rpt w]
puts $stream "# Drivers at the SRAM input pins, written by flow/top/sram_drivers.tcl: the inverter"
puts $stream "# sram_drv_* (clkinv_8) at each pin, fed by sram_pre_* (bufinv_8); distances in um, pin to pin"
puts $stream [format "# %-28s %-12s %9s %9s %7s %7s" inverter pin "x (um)" "y (um)" "to pin" "to pre"]
puts $stream [join $drv_report \n]
puts $stream "# tied: [join $drv_tied { }]"
close $stream

# The names above stay out of the scripts that follow.
unset -nocomplain drv_clock_first first_master orient row_end site_width site_height x
unset -nocomplain inst box x1 y1 x2 y2 inst_halo row row_x row_y site r spans obstacle blockage macro bank \
    iterm pin_name class net stream object
