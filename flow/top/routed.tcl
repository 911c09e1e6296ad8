# ============================================================================
# routed.tcl
# Extraction, reports and incremental routing on the routed top
# ============================================================================
# Needs ::block. Sourced by the stages that edit the routed database.

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set_routing_layers -signal met1-met5 -clock met3-met5

# Maximum RC at the slow corner, minimum RC at the fast one.
proc extract_corners {prefix} {
    foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(FLOW_OUT)/${prefix}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FLOW_OUT)/${prefix}_$corner.spef
    }
}

proc report_corners {when} {
    foreach corner {slow fast} {
        puts "setup at $corner, $when"
        report_check_types -max_delay -corner $corner -digits 3
        puts "hold at $corner, $when"
        report_check_types -min_delay -corner $corner -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Pins over a slew, load or fanout limit at any corner.
proc limit_violations {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    regexp -all {VIOLATED} $text
}

# Location and master of every instance, to find what an edit changed.
proc snapshot_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Routes again the nets of new, moved and resized cells and the nets
# listed, then repairs antennas, routes in detail and fills. Opens with
# remove_fillers and global_route -start_incremental ahead of the edits.
proc route_changes {snapshot nets drc_report antenna_report} {
    set touched [dict create]
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "routed: [dict size $touched] nets routed again"
    global_route -end_incremental

    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met5
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    check_antennas -report_file $antenna_report
}

# Upsizes the drivers of the nets with a pin over its slew limit on the
# extracted wires, one size or to the largest. The repair works on its own
# estimates, which read such nets up to a third lower; clock nets keep their
# cells. Gives the count.
proc upsize_slew_drivers {{largest 0}} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set sizes {1 2 4 6 8 12 16}
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set split [string last / $name]
        set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {[info exists done([$cell getName])] || [$cell isDoNotTouch]
            || ![regexp {^(sky130_fd_sc_hd__(?:buf|inv|bufinv))_([0-9]+)$} [[$cell getMaster] getName] -> family size]} {
            continue
        }
        set done([$cell getName]) 1
        set larger_sizes [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end]
        if {$largest} {
            set larger_sizes [lreverse $larger_sizes]
        }
        foreach larger $larger_sizes {
            set master [[ord::get_db] findMaster ${family}_$larger]
            if {$master ne "NULL"} {
                $cell swapMaster $master
                incr count
                break
            }
        }
    }
    return $count
}
