# ============================================================================
# balance.tcl
# Top clock balance on extracted wires of the routed database
# ============================================================================
# The tree stage balances the taps on placement estimates. Once routed, the
# registers' arrivals spread over 0.67 ns and the partition pins came 0.15 ns
# early, so this stage measures every tap on extracted wires and sets its
# delay chain again, in up to ten rounds of incremental routing.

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
# The partition pins take their whole 3.6 ns budget less a guard, so that
# the partitions' leaves (the pin plus about 1.2 ns of their own tree) come
# as late as the window allows. The top's register groups lie between the
# floor and the target, and the clk0 pins follow the registers. The read
# registers end early, and each clk1 pin comes just late enough for their
# hold margin at both corners, with the shared tree credited (the check
# asks 0.05 ns); a chain adds about 2.3 times as much delay at the slow
# corner as at the fast one. A read tree's leaves aim a little under its
# latest, so that none overtakes it.
set partition_pin   3.55
set group_target    5.00
set group_floor     4.90
set clk0_target     5.05
set read_target     4.90
set read_margin     0.075
set fast_ratio      2.3
set leaf_margin     0.02
set tolerance       0.03
set main_rounds     5
set rounds          10
set margin_floor    0.052
set partition_max   3.6

# ----------------------------------------------------------------------------
# Taps and their chains, from the database
# ----------------------------------------------------------------------------
# A tap clk_NAME_tap is fed through its chain clk_NAME_delayK from the net
# that feeds the chain. Its leaves are the clock pins below it, through
# buffers and clock gates, up to the next tap. The leaf buffers of a bank's
# read tree take chains too: its registers spread over up to 0.55 ns once
# routed, which the bank's clk1 pin would have to follow.
proc is_buffer {inst} {
    expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"
          && [$inst findITerm CLK] eq "NULL"}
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
            if {[regexp {^clk_.+_tap$} [$load getName]] || [string match *__diode_* [[$load getMaster] getName]]} {
                continue
            }
            if {[string match *dlclkp* [[$load getMaster] getName]]} {
                lappend stack [[$load findITerm GCLK] getNet]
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
    array unset ::chain_guess
    foreach inst [$::block getInsts] {
        if {![regexp {^clk_(.+)_tap$} [$inst getName] -> name]
            && ![regexp {^clk_(u_bank_[0-9]+_read_leaf[0-9]+)$} [$inst getName] -> name]} {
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
        } elseif {[regexp {_read_leaf[0-9]+$} $name]} {
            set kind leaf
        } elseif {[regexp {^u_bank_[0-9]+_clk[01]$} $name]} {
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
        set ::chain_guess($name) [chain_sum $chain]
    }
}

# Each delay cell's delay, as measured in place; cells that the design
# lacks keep the first guess.
set cell_delay [dict create \
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.92 \
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.50 \
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.37 \
    sky130_fd_sc_hd__clkbuf_4        0.20 \
    sky130_fd_sc_hd__clkbuf_1        0.15 \
    sky130_fd_sc_hd__clkbuf_16       0.12]

proc measure_cells {} {
    set measured {}
    foreach inst [$::block getInsts] {
        if {[regexp {^clk_.*_delay[0-9]+$} [$inst getName]]} {
            dict lappend measured [[$inst getMaster] getName] \
                [expr {[late_at [$inst findITerm X]] - [late_at [$inst findITerm A]]}]
        }
    }
    dict for {master times} $measured {
        if {[dict exists $::cell_delay $master]} {
            dict set ::cell_delay $master [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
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
            return [expr {$::partition_pin - [late_pin [lindex $leaves 0]]}]
        }
        macro {
            if {[regexp {^(u_bank_[0-9]+)_clk1$} $name -> bank]} {
                set registers [lindex $::tap(${bank}_read) 3]
                set slow [lindex [read_margin $bank $registers slow] 0]
                set fast [lindex [read_margin $bank $registers fast] 0]
                return [expr {max($::read_margin - $slow, $::fast_ratio * ($::read_margin - $fast))}]
            }
            return [expr {$::clk0_target - [late_pin [lindex $leaves 0]]}]
        }
        leaf {
            regexp {^(u_bank_[0-9]+_read)_leaf} $name -> group
            lassign [group_span $group] low high
            lassign [group_span $name] own_low own_high
            return [expr {$high - $::leaf_margin - $own_high}]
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
        if {$kind in {group leaf}} {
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
# Best round
# ----------------------------------------------------------------------------
# A round's new chains can land up to 0.3 ns off, so the stage keeps the
# database of the round with the least spread across both levels among
# those whose read registers keep their margin at both corners and whose
# partition pins stay in their budget.
proc keep_if_best {round} {
    set path $::env(FLOW_OUT)/balance_round.rpt
    set stream [open $path w]
    puts $stream "# Round $round: late edge at the slow corner with the derate (ns), on extracted wires;\
        error is the delay still missing"
    report_taps $stream
    puts $stream ""
    set margin [report_clock_figures $stream]
    close $stream
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {slow both levels\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text -> spread]
        || ![regexp {slow partition clk pins\s+[-0-9.]+\s+([-0-9.]+)} $text -> pin]} {
        error "balance: no spread or partition pins in $path"
    }
    set score [expr {$spread + ($margin < $::margin_floor ? 1.0 : 0.0) + ($pin > $::partition_max ? 1.0 : 0.0)}]
    puts [format "balance: round %d, spread %.3f ns, read register margin %.3f ns, partition pins up to %.3f ns" \
        $round $spread $margin $pin]
    if {![info exists ::best_score] || $score < $::best_score} {
        set ::best_score $score
        set ::best_round $round
        file rename -force $path $::env(FLOW_OUT)/balance_clock.rpt
        write_db $::env(FLOW_OUT)/5_1_balance.odb
        write_def $::env(FLOW_OUT)/5_1_balance.def
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
extract_corners balance
find_taps
puts "balance: [array size tap] taps"
report_taps stdout
source flow/scripts/check_stage.tcl
keep_if_best 0

for {set round 1} {$round <= $rounds} {incr round} {
    measure_cells
    set changes {}
    set worst 0.0
    foreach name [lsort -dictionary [array names tap]] {
        set error [tap_error $name]
        set worst [expr {max($worst, abs($error))}]
        if {![info exists best_error($name)] || abs($error) < abs($best_error($name))} {
            set best_error($name) $error
            set best_chain($name) $chain_cells($name)
        }
        lassign $tap($name) buffer feed kind

        # After the main rounds the best chain of each register group and
        # partition is put back, and the last rounds set only the SRAM pins,
        # which no other tap follows. A read tree's leaves count from its
        # latest register, so their chains are not put back.
        if {$round == $main_rounds + 1} {
            if {$kind in {group partition} && ![regexp {_read$} $name]
                && $best_chain($name) ne $chain_cells($name)} {
                dict set changes $name $best_chain($name)
            }
            continue
        }
        if {abs($error) <= $tolerance || ($round > $main_rounds + 1 && $kind ne "macro")} {
            continue
        }

        # A chain's delay follows its cells' loads and wires, so each tap
        # keeps the ratio of its own chain's delay to its cells' sum.
        set chain [expr {[late_at [$buffer findITerm A]] - [late_at [$feed getFirstOutput]]}]
        set sum [chain_sum $chain_cells($name)]
        set scale 1.0
        if {$sum > 0.1 && $chain > 0.1} {
            set scale [expr {min(1.4, max(0.7, $chain / $sum))}]
        }
        set cells [chain_for [expr {max(0.0, $chain + $error) / $scale}]]
        if {$cells ne $chain_cells($name)} {
            dict set changes $name $cells
        }
    }
    puts "balance: round $round, worst miss [format %.3f $worst] ns, [dict size $changes] chains to set"
    if {[dict size $changes] == 0} {
        break
    }

    set placed [snapshot_cells]
    remove_fillers
    global_route -start_incremental
    set nets {}
    dict for {name cells} $changes {
        set_chain $name $cells
        lassign $tap($name) buffer feed
        lappend nets $feed [[$buffer findITerm A] getNet]
    }
    global_connect
    detailed_placement
    route_changes $placed $nets $::env(FLOW_OUT)/balance_drc.rpt $::env(FLOW_OUT)/balance_antennas.rpt

    extract_corners balance
    find_taps
    report_taps stdout
    keep_if_best $round
}
puts "balance: the database of round $best_round is kept"
set report [open $::env(FLOW_OUT)/balance_clock.rpt]
puts -nonewline [read $report]
close $report
