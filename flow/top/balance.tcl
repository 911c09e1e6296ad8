# ============================================================================
# balance.tcl
# Top clock balance on extracted wires of the routed database
# ============================================================================
# The tree stage balances the taps on placement estimates. Once routed, the
# taps land up to 0.3 ns off (the partition pins 0.2 ns early), so this
# stage measures every tap on extracted wires and sets its delay chain
# again, in rounds that change less each time.

source flow/scripts/read_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source flow/top/routed.tcl
source flow/top/clock_chain.tcl
source flow/top/clock_report.tcl

# ----------------------------------------------------------------------------
# Targets: late edge at the slow corner with the derate, in ns
# ----------------------------------------------------------------------------
# The partition pins take their 3.6 ns budget less a guard, or less where
# the partition's own tree would set its leaves after the group target. The top's register groups lie
# between the floor and the target, within that window. The read registers
# come first, since each clk1 pin follows them by its pin driver, about
# 0.2 ns at this corner, and so lands at the top of the window. The read
# margin aim is 0.06 ns beyond the 0.05 ns that the check asks, 0.01 ns of
# it for the spread between the flow and sign-off.
set partition_pin 3.54
set group_target  4.85
set group_floor   4.78
set clk0_target   4.85
set read_target   4.62
set read_aim      0.11
set tolerance     0.03
set rounds        4

# ----------------------------------------------------------------------------
# Taps and their chains, from the database
# ----------------------------------------------------------------------------
# A tap clk_NAME_tap is fed through its chain clk_NAME_delayK from the net
# that feeds the chain. Its leaves are the clock pins below it, through
# buffers, the SRAM clock pin drivers and clock gates, up to the next tap. A
# bank's clk1 pin, behind its own driver, is no leaf of the read registers'
# tap.
proc is_buffer {inst} {
    expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"
          && [$inst findITerm CLK] eq "NULL"}
}

proc is_pin_driver {inst} {
    regexp {^sram_(pre|drv)_u_bank_[0-9]+_clk[01]$} [$inst getName]
}

proc tap_leaves {inst} {
    set leaves {}
    set stack [list [[$inst findITerm X] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^clk_.+_(tap|clk1_hold)$} [$load getName]]
                || [regexp {^sram_pre_u_bank_[0-9]+_clk1$} [$load getName]]
                || [string match *__diode_* [[$load getMaster] getName]]} {
                continue
            }
            if {[string match *dlclkp* [[$load getMaster] getName]]} {
                lappend stack [[$load findITerm GCLK] getNet]
            } elseif {$pin eq "A" && [is_pin_driver $load]} {
                lappend stack [[$load findITerm Y] getNet]
            } elseif {$pin eq "A" && [is_buffer $load]} {
                # The tree builder's dummy loads drive nothing.
                set out [[$load findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend stack $out
                }
            } else {
                lappend leaves "[$load getName]/$pin"
            }
        }
    }
    return $leaves
}

proc find_taps {} {
    array unset ::tap
    array unset ::chain_cells
    foreach inst [$::block getInsts] {
        if {![regexp {^clk_(.+)_tap$} [$inst getName] -> name]} {
            continue
        }
        set chain {}
        set net [[$inst findITerm A] getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"
               && [regexp "^clk_${name}_delay\[0-9\]+\$" [[$driver getInst] getName]]} {
            set chain [linsert $chain 0 [[[$driver getInst] getMaster] getName]]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[regexp {^u_partition_[0-9]+$} $name]} {
            set kind partition
        } elseif {[regexp {^u_bank_[0-9]+_clk0$} $name]} {
            set kind macro
        } else {
            set kind group
        }
        set leaves [tap_leaves $inst]
        if {[llength $leaves] == 0} {
            error "balance: tap $name has no clock pins below it"
        }
        set ::tap($name) [list $inst $net $kind $leaves]
        set ::chain_cells($name) $chain
    }
}

# ----------------------------------------------------------------------------
# Errors
# ----------------------------------------------------------------------------
proc late_pin {name} {
    lindex [corner_arrival $name slow] 1
}

proc group_span {name} {
    set times [lmap leaf [lindex $::tap($name) 3] {late_pin $leaf}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Delay that the tap's chain should gain (negative: lose).
proc tap_error {name} {
    lassign $::tap($name) buffer feed kind leaves
    switch $kind {
        partition {
            set pin [lindex $leaves 0]
            set insertion [interpolate $::partition_tree(slow,max) [get_property [sta::find_pin $pin] slew_max_rise]]
            return [expr {min($::partition_pin, $::group_target - $insertion) - [late_pin $pin]}]
        }
        macro {
            return [expr {$::clk0_target - [late_pin [lindex $leaves 0]]}]
        }
        default {
            lassign [group_span $name] low high
            if {[regexp {_read$} $name]} {
                return [expr {$::read_target - $high}]
            }
            return [expr {max($::group_target - $high, $::group_floor - $low)}]
        }
    }
}

proc report_taps {stream} {
    puts $stream [format "%-24s %-9s %6s %8s %8s %8s %6s" tap kind leaves min max error chain]
    foreach name [lsort -dictionary [array names ::tap]] {
        lassign $::tap($name) buffer feed kind leaves
        if {$kind eq "group"} {
            lassign [group_span $name] low high
        } else {
            set low [late_pin [lindex $leaves 0]]
            set high $low
        }
        puts $stream [format "%-24s %-9s %6d %8.3f %8.3f %8.3f %6d" $name $kind [llength $leaves] \
            $low $high [tap_error $name] [llength $::chain_cells($name)]]
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
proc report_round {round} {
    set stream [open $::env(FLOW_OUT)/balance_clock.rpt w]
    puts $stream "# Round $round: late edge at the slow corner with the derate (ns), on extracted wires;\
        error is the delay still missing"
    report_taps $stream
    puts $stream ""
    set margin [report_clock_figures $stream]
    close $stream
    set stream [open $::env(FLOW_OUT)/balance_clock.rpt]
    set text [read $stream]
    close $stream
    if {![regexp {slow both levels\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text -> spread]
        || ![regexp {slow partition clk pins\s+[-0-9.]+\s+([-0-9.]+)} $text -> pin]} {
        error "balance: no spread or partition pins in the clock report"
    }
    puts [format "balance: round %d, spread %.3f ns, read register margin %.3f ns, partition pins up to %.3f ns" \
        $round $spread $margin $pin]
}

set_propagated_clock [all_clocks]
extract_corners balance
find_taps
puts "balance: [array size tap] taps"
source flow/scripts/check_stage.tcl
report_round 0

set cap 1e9
for {set round 1} {$round <= $rounds} {incr round} {
    measure_cells
    set changes {}
    set worst 0.0
    foreach name [lsort -dictionary [array names tap]] {
        set error [tap_error $name]
        set worst [expr {max($worst, abs($error))}]
        set chain [next_chain $name $error $tolerance $cap]
        if {$chain ne $chain_cells($name)} {
            puts [format "balance: round %d, tap %s misses %.3f ns, chain of %d cells now %d (%+.3f ns)" $round \
                $name $error [llength $chain_cells($name)] [llength $chain] $chain_change($name)]
            dict set changes $name $chain
        }
    }
    set largest 0.0
    foreach name [dict keys $changes] {
        set largest [expr {max($largest, abs($chain_change($name)))}]
    }
    puts [format "balance: round %d, worst miss %.3f ns, %d chains to set, largest change %.3f ns" \
        $round $worst [dict size $changes] $largest]
    set cap [expr {$largest / 2.0}]

    set placed [snapshot_cells]
    remove_fillers
    global_route -start_incremental
    set nets {}
    dict for {name cells} $changes {
        set_chain $name $cells
        lassign $tap($name) buffer feed
        lappend nets $feed [[$buffer findITerm A] getNet]
    }
    lappend nets {*}[size_clk1 $read_aim]
    global_connect
    detailed_placement
    route_changes $placed $nets $::env(FLOW_OUT)/balance_drc.rpt $::env(FLOW_OUT)/balance_antennas.rpt

    extract_corners balance
    find_taps
    report_round $round
    if {[dict size $changes] == 0} {
        break
    }
}
report_taps stdout
write_db $::env(FLOW_OUT)/5_1_balance.odb
write_def $::env(FLOW_OUT)/5_1_balance.def
set report [open $::env(FLOW_OUT)/balance_clock.rpt]
puts -nonewline [read $report]
close $report
