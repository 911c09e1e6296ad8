# ============================================================================
# fix.tcl
# Last slew and hold fixes on the routed top
# ============================================================================
# The ECO stage ends with a few nets near the bound and a few ends from the
# input ports near the hold floor, which sign-off reads worse than this
# stage's extraction. Each is mended by one buffer and routed again.

source flow/scripts/read_design.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source flow/top/routed.tcl

extract_corners fix
report_corners "before the fixes"

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
# Sign-off's extraction reads slews 5 to 9% above this one's, so 0.44 ns
# here keeps 0.5 ns there. A scan net into a spare flip-flop read up to 17%
# higher (0.501 ns at sign-off where this stage read under 0.44 ns on the
# first 1.5 top), so those nets are held to 0.40 ns. A bound of 0.42 ns on
# every net mended 447 nets and left the top worse on slew and hold. At ends fed from an input port it read hold
# 0.025 ns below this stage on the first 1.5 top (0.096 against 0.121 ns at
# m_axis_tvalid). A delay cell goes in only where setup keeps 1.0 ns at ss.
# Scan data inputs between loop-store entries on different gated branches
# read hold up to 0.023 ns below this stage on the first 1.6 top. On the
# second 1.7 top both kinds read up to 0.044 ns below it (0.089 against
# 0.123 ns at a loop-store scan input, 0.097 at beat_data[4] from an input
# port), since sign-off's extraction gave a gated loop-store branch 0.042 ns
# more clock latency, so both are held to 0.15 ns. A scan input needs only a
# few picoseconds and takes a buf_1, at a third of a delay cell's area.
set slew_bound        0.44
set spare_scan_bound  0.40
set hold_bound        0.15
set scan_hold_bound   0.15
set setup_floor       1.0
set slew_buffer       sky130_fd_sc_hd__buf_8
set hold_buffer       sky130_fd_sc_hd__dlygate4sd1_1
set scan_hold_buffer  sky130_fd_sc_hd__buf_1

proc um {dbu} {
    expr {$dbu / double($::micron)}
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [um $x] [um $y]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# A driver that can grow goes one size up, as the repair sizes before it
# buffers. Otherwise a long net takes a buffer 40% of the way from its
# driver to its farther loads (those beyond half the farthest distance), so
# that the driver keeps a shorter wire, and a short net with several loads
# puts the farther half behind a buffer at their centre.
set long_net 100.0
set split_at 0.4
set sizes {1 2 4 6 8 12 16}

proc upsize {inst} {
    if {[$inst isDoNotTouch] || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
        return 0
    }
    foreach larger [lrange $::sizes [expr {[lsearch $::sizes $size] + 1}] end] {
        set master [[ord::get_db] findMaster ${family}_$larger]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            return 1
        }
    }
    return 0
}

proc mend_slews {} {
    set block $::block
    set slew_bound $::slew_bound
    set slew_buffer $::slew_buffer
    set long_net $::long_net
    set split_at $::split_at
    set_max_transition $slew_bound [current_design]
    with_output_to_variable text {
        report_check_types -max_slew -violators -digits 3
    }
    set slow_nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch] && $net ni $slow_nets} {
            lappend slow_nets $net
        }
    }
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [set scan [$inst findITerm SCD]] eq "NULL"} {
            continue
        }
        set net [$scan getNet]
        set pin [sta::find_pin "[$inst getName]/SCD"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$net ne "NULL" && $slew > $::spare_scan_bound && ![$net isDoNotTouch] && $net ni $slow_nets} {
            lappend slow_nets $net
        }
    }

    set fixes 0
    foreach net $slow_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "fix: [$net getName] has no driver, left as it is"
            continue
        }
        lassign [iterm_place $driver] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || ([$load isDoNotTouch] && ![string match spare_* [$load getName]])} {
                continue
            }
            lassign [iterm_place $iterm] x y
            lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
        if {[llength $loads] == 0} {
            puts "fix: [$net getName] has no load that a buffer may take, left as it is"
            continue
        }
        set loads [lsort -real -decreasing -index 1 $loads]
        set farthest [lindex $loads 0 1]
        if {[upsize [$driver getInst]]} {
            puts [format "fix: %s, %d loads up to %.0f um away, driver %s now %s" [$net getName] [llength $loads] \
                $farthest [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
            incr fixes
            continue
        }
        if {$farthest < $long_net && [llength $loads] == 1} {
            puts "fix: [$net getName], one load near a driver that cannot grow, left as it is"
            continue
        }
        set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
        if {$farthest >= $long_net} {
            set far [lmap load $loads {expr {[lindex $load 1] >= $farthest / 2 ? $load : [continue]}}]
        }
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach load $far {
            lassign $load iterm distance x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]
        if {$farthest >= $long_net} {
            set x [expr {$driver_x + $split_at * ($x - $driver_x)}]
            set y [expr {$driver_y + $split_at * ($y - $driver_y)}]
        }
        # A spare keeps its cell and place; only its scan input moves behind
        # the buffer, so its dont_touch is lifted for the connection alone.
        set spares [lmap inst [lmap load $far {[lindex $load 0] getInst}] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
        foreach inst $spares {
            $inst setDoNotTouch 0
        }
        insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name fix_slew -net_name fix_slew_net
        foreach inst $spares {
            $inst setDoNotTouch 1
        }
        puts [format "fix: %s, %d of %d loads behind a buffer at (%.1f, %.1f) um, the farthest %.0f um from the driver" \
            [$net getName] [llength $far] [llength $loads] $x $y $farthest]
        incr fixes
    }
    set_max_transition 0.5 [current_design]
    return $fixes
}

# ----------------------------------------------------------------------------
# Hold at ends from the input ports and at scan data inputs
# ----------------------------------------------------------------------------
set delays 0
proc pad_holds {bound buffer ends} {
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $bound -group_path_count 200 \
            -endpoint_path_count 1 {*}$ends] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
        if {$setup < $::setup_floor} {
            puts [format "fix: %s misses hold by %.3f ns, but keeps only %.3f ns of setup; left as it is" $name \
                [expr {$bound - [get_property $path slack]}] $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $end]
        lassign [iterm_place $iterm] x y

        # A sized readable driver keeps dont_touch, which also bars a cell
        # ahead of its input
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        insert_buffer -buffer_cell $buffer -load_pins $end -location [list $x $y] \
            -buffer_name fix_hold -net_name fix_hold_net
        $inst setDoNotTouch $held
        puts [format "fix: %s, hold %.3f ns at ff, setup %.3f ns at ss, a delay cell ahead of it" $name \
            [get_property $path slack] $setup]
        incr ::delays
    }
}

# ----------------------------------------------------------------------------
# Probe cells
# ----------------------------------------------------------------------------
# The probe buffers carry a pad inside the cell that joins their inner node
# to the output in the extracted layout, which LVS reads as a short (one
# probe_p_8 of the ECO stage's repair on the first 1.5 top). They are barred
# here, and any in the layout takes the plain buffer of the same drive.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

proc replace_probes {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[regexp {^sky130_fd_sc_hd__probec?_p_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$size]
            if {$master eq "NULL"} {
                error "fix: no buf_$size for [$inst getName]"
            }
            $inst setDoNotTouch 0
            $inst swapMaster $master
            incr count
        }
    }
    return $count
}

# Rounds of mending, each routed and extracted again, since a new buffer's
# own wires can leave a slew of their own. The first 1.7 top still had 11
# nets over the bound after a third round, and sign-off read one of them
# at 0.597 ns, so up to five rounds run.
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
    set placed [snapshot_cells]
    remove_fillers
    global_route -start_incremental
    set fixes [mend_slews]
    puts "fix: round $round, $fixes nets over $slew_bound ns mended"
    # Each round, since a round's mending can move an end under its bound
    pad_holds $::hold_bound $::hold_buffer [list -from [all_inputs]]
    puts "fix: $::delays input-port ends under $::hold_bound ns padded"
    set inputs $::delays
    pad_holds $::scan_hold_bound $::scan_hold_buffer [list -to [get_pins -quiet */SCD]]
    puts "fix: [expr {$::delays - $inputs}] scan data ends under $::scan_hold_bound ns padded"
    if {$round == 1} {
        set probes [replace_probes]
        puts "fix: $probes probe cells replaced by buffers"
        incr fixes $probes
    }
    if {$fixes + $::delays == 0} {
        global_route -end_incremental
        break
    }
    detailed_placement
    route_changes $placed {} $::env(FLOW_OUT)/fix_drc.rpt $::env(FLOW_OUT)/fix_antennas.rpt
    set ::delays 0
    extract_corners fix
    report_corners "after fix round $round"
}
source flow/top/contacts.tcl
if {[repair_contact_clashes $::env(FLOW_OUT)/fix_contacts_drc.rpt $::env(FLOW_OUT)/fix_contacts_antennas.rpt]} {
    extract_corners fix
}
report_corners "after the fixes"
set_max_transition $slew_bound [current_design]
report_check_types -max_slew -violators -digits 3
set_max_transition 0.5 [current_design]
report_tns -digits 3
report_tns -min -digits 3

source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/6_fix.odb
write_def $::env(FLOW_OUT)/6_fix.def
