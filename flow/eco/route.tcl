# ============================================================================
# route.tcl
# Changed nets routed among held special wires
# ============================================================================

set_thread_count $::env(PNR_THREADS)

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set stream [open $::env(ECO_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream

# The changed nets are kept from the router's antenna repair, since it adds
# diodes, and it spent ten minutes on one net that held wires walled in.
# Their antennas are checked on the spliced design and reported.
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "eco_route: changed net $name is no regular net of the scratch design"
    }
    $net setDoNotTouch 1
}

# Any marker on a new cell counts, since a held wire across it is a short.
set new_cells {}
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set stream [open $::env(ECO_CELLS)]
    set new_cells [split [string trim [read $stream]] "\n"]
    close $stream
}

# Every other net is special, so the routers leave it alone.
set regular 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr regular
    }
}
if {$regular != [llength $names]} {
    error "eco_route: $regular regular nets for [llength $names] changed nets"
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}
set before [cell_places $block]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
lassign [split $::env(ECO_SIGNAL_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# The congested gcells name the changed nets through them, so that the
# stage can judge the held nets around their pins.
global_route -verbose -congestion_report_file $::env(ECO_CONGESTION_REPORT)

# The report leaves its gcells as markers, which the detailed route's count
# below must not take for its own.
foreach category [$block getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
}
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $bottom -top_routing_layer $top

# ----------------------------------------------------------------------------
# Contact repair
# ----------------------------------------------------------------------------
# A router contact on a cell contact that the LEF leaves out (sdfstp_1 under
# SET_B) is routed again with the mcon layer blocked there. Only changed
# nets are regular nets here, so only they are searched and routed again.
source flow/top/contacts.tcl
set clashes [find_contact_clashes]
set clash_nets {}
set blockages {}
set mcon [[[ord::get_db] getTech] findLayer mcon]
foreach clash $clashes {
    lassign $clash net pin rect point
    puts "eco_route: contact [$net getName] at $point on the hidden contact of $pin"
    lassign $rect x1 y1 x2 y2
    lappend blockages [odb::dbObstruction_create $block $mcon $x1 $y1 $x2 $y2]
    if {$net ni $clash_nets} {
        lappend clash_nets $net
    }
}
if {[llength $clash_nets]} {
    foreach net $clash_nets {
        odb::dbWire_destroy [$net getWire]
    }
    foreach category [$block getMarkerCategories] {
        odb::dbMarkerCategory_destroy $category
    }
    global_route -verbose
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $bottom -top_routing_layer $top
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}
puts "eco_route: contact_repaired [llength $clash_nets]"
puts "eco_route: contact_clashes [llength [find_contact_clashes]]"

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------
# Held wires of a clock net touch the spacing blockages laid over its own
# rule-spaced wires, and the router counts these as violations that it
# cannot mend. Only violations with a changed net among their sources count.
set total [drt::detailed_route_num_drvs]
set markers 0
set violations 0
foreach category [$block getMarkerCategories] {
    foreach marker [$category getAllMarkers] {
        incr markers
        set changed_sources {}
        set held_sources {}
        foreach source [$marker getSources] {
            if {[$source getTypeName] eq "dbInst" && [$source getName] in $new_cells} {
                lappend changed_sources [$source getName]
                continue
            }
            if {[$source getTypeName] ne "dbNet"} {
                continue
            }
            if {[$source getName] in $names} {
                lappend changed_sources [$source getName]
            } else {
                lappend held_sources [$source getName]
            }
        }
        if {$changed_sources ne ""} {
            incr violations
            set box [$marker getBBox]
            puts "eco_route: violation [$marker getName] of [join $changed_sources] with\
                {[join $held_sources]} at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
            foreach name $held_sources {
                foreach changed $changed_sources {
                    puts "eco_route: blocking $changed $name"
                }
            }
        }
    }
}
if {$markers != $total} {
    error "eco_route: the router left $total violations and $markers markers"
}
puts "eco_route: violations $violations"
puts "eco_route: held_conflicts [expr {$total - $violations}]"

# The route may not add, move or resize a cell, since only wiring is taken
# back into the patched design.
set after [cell_places $block]
set changed_cells [expr {abs([dict size $after] - [dict size $before])}]
dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        incr changed_cells
    }
}
puts "eco_route: cells_changed $changed_cells"

foreach name $names {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        puts "eco_route: unrouted $name"
    }
}

write_def $::env(ECO_ROUTED_DEF)
