# ============================================================================
# contacts.tcl
# Router contacts that land on a cell's own contact unseen in its LEF
# ============================================================================

# Some cells draw a contact (mcon) in their layout that their LEF leaves out:
# sdfstp_1 joins the met1 of SET_B to a li1 port at its west end that way.
# The router sees a li1 port without a contact under a met1 port, and may put
# its own mcon there, beside the cell's, so that the two merge into one
# contact longer than the rule's 0.17 um (ct.1_b, seen at sign-off only).
# Such places are found in the LEF: the overlap of a pin's met1 with a li1
# port of the same pin that has no mcon. Every net whose route drops a li1
# contact into one is routed again with the mcon layer blocked over those
# places, and the blockages are removed after. Expects routed.tcl.

# Overlaps in the master's frame, {{pin {x1 y1 x2 y2}} ...}, by master name
proc hidden_contacts {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        set met1 {}
        set bare {}
        foreach mpin [$mterm getMPins] {
            set li1 {}
            set contact 0
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                switch -- [$layer getName] {
                    li1  { lappend li1 $rect }
                    mcon { set contact 1 }
                    met1 { lappend met1 $rect }
                }
            }
            if {!$contact} {
                lappend bare {*}$li1
            }
        }
        foreach a $bare {
            foreach b $met1 {
                set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
                set y1 [expr {max([lindex $a 1], [lindex $b 1])}]
                set x2 [expr {min([lindex $a 2], [lindex $b 2])}]
                set y2 [expr {min([lindex $a 3], [lindex $b 3])}]
                if {$x1 < $x2 && $y1 < $y2} {
                    lappend found [list [$mterm getName] [list $x1 $y1 $x2 $y2]]
                }
            }
        }
    }
    return $found
}

# A rectangle of the master's frame placed with the instance
proc placed_rect {inst rect} {
    lassign $rect x1 y1 x2 y2
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    switch -- [$inst getOrient] {
        R0   { list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] }
        MX   { list [expr {$x + $x1}] [expr {$y + $h - $y2}] [expr {$x + $x2}] [expr {$y + $h - $y1}] }
        MY   { list [expr {$x + $w - $x2}] [expr {$y + $y1}] [expr {$x + $w - $x1}] [expr {$y + $y2}] }
        R180 { list [expr {$x + $w - $x2}] [expr {$y + $h - $y2}] [expr {$x + $w - $x1}] [expr {$y + $h - $y1}] }
        default { error "contacts: [$inst getName] has orientation [$inst getOrient]" }
    }
}

# Points of the li1 contacts in a net's route
proc li1_contacts {net} {
    set points {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $points
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
        } else {
            continue
        }
        if {[[$via getBottomLayer] getName] eq "li1"} {
            lappend points [$decoder getPoint]
        }
    }
    return $points
}

# Nets with a router contact in a hidden contact's place, and the places
proc find_contact_clashes {} {
    set by_master [dict create]
    set clashes {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {![dict exists $by_master $name]} {
                dict set by_master $name [hidden_contacts $master]
            }
            foreach entry [dict get $by_master $name] {
                lassign $entry pin rect
                if {$pin ne [[$iterm getMTerm] getName]} {
                    continue
                }
                if {![llength $points]} {
                    set points [li1_contacts $net]
                    if {![llength $points]} {
                        break
                    }
                }
                lassign [placed_rect $inst $rect] x1 y1 x2 y2
                foreach point $points {
                    lassign $point px py
                    if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
                        lappend clashes [list $net "[$inst getName]/$pin" [list $x1 $y1 $x2 $y2] $point]
                    }
                }
            }
        }
    }
    return $clashes
}

proc repair_contact_clashes {drc_report antenna_report} {
    set clashes [find_contact_clashes]
    foreach clash $clashes {
        lassign $clash net pin rect point
        puts "contacts: [$net getName] has a li1 contact at $point in the hidden contact of $pin"
    }
    if {![llength $clashes]} {
        puts "contacts: no router contact on a hidden contact"
        return 0
    }
    set mcon [[[ord::get_db] getTech] findLayer mcon]
    set blockages {}
    set nets {}
    foreach clash $clashes {
        lassign $clash net pin rect point
        lassign $rect x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $::block $mcon $x1 $y1 $x2 $y2]
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    set placed [snapshot_cells]
    remove_fillers
    global_route -start_incremental
    route_changes $placed $nets $drc_report $antenna_report
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set left [llength [find_contact_clashes]]
    puts "contacts: [llength $nets] nets routed again with the mcon layer blocked on [llength $blockages] places, $left clashes left"
    if {$left} {
        error "contacts: $left router contacts still on hidden contacts"
    }
    return [llength $nets]
}
