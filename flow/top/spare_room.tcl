# ============================================================================
# spare_room.tcl
# Padding of the cells beside the spare clusters
# ============================================================================

# The global placement stage leaves a soft blockage over each cluster's
# window, which it held to a low density. Legalization does not read soft
# blockages, so before each legalization of the place and route stages the
# movable cells in a window get padding, which keeps repair buffers and moved
# cells from filling it again. The stages on routed wires pad nothing: there
# each cell that padding moves loses its wires, and on a first build the
# ECO stage's rounds moved up to 21 um of cells each and ended with 56 slew
# violations against 5 without.

set room_padding 4

proc pad_spare_rooms {} {
    set block [ord::get_db_block]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares [$inst getBBox]
        }
    }
    set windows {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            continue
        }
        set window [$blockage getBBox]
        foreach box $spares {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x > [$window xMin] && $x < [$window xMax] && $y > [$window yMin] && $y < [$window yMax]} {
                lappend windows [list [$window xMin] [$window yMin] [$window xMax] [$window yMax]]
                break
            }
        }
    }
    if {$windows eq {}} {
        error "spare room: no cluster window among the blockages"
    }
    set padded {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                lappend padded [$inst getName]
                break
            }
        }
    }
    if {$padded ne {}} {
        set_placement_padding -instances $padded -left $::room_padding -right $::room_padding
    }
    puts "spare room: [llength $padded] cells in [llength $windows] cluster windows padded by $::room_padding sites"
}
