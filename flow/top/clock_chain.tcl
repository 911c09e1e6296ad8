# ============================================================================
# clock_chain.tcl
# Top clock cells and the delay chains ahead of the taps
# ============================================================================
# Needs ::db, ::block and ::micron. A tap is one buffer whose input can take
# a chain of delay cells: ::tap(NAME) holds {tap buffer, feeding net, kind,
# leaf pins}. ::cell_delay holds each chain cell's delay as last measured.

proc to_dbu {value} {
    return [expr {round($value * $::micron)}]
}

# A clock cell clk_NAME at x y (um) on input, driving a new net clknet_NAME.
proc add_clock_cell {master name input x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set output [odb::dbNet_create $::block [regsub {^clk_} $name clknet_]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# ----------------------------------------------------------------------------
# Chain cells
# ----------------------------------------------------------------------------
# A chain of more than one cell opens and ends with the same buffer, so that
# the net feeding it carries one load and the tap sees one input slew. The
# delay cells between them each drive one cell input a few microns away, so
# each cell's delay is fixed by its master and does not change with the
# chain. A chain of one cell may take any master, which fills the step
# between one end buffer and two. clkbuf_1 is left out: its delay doubled
# over loads of 2 to 12 fF.
set chain_end sky130_fd_sc_hd__clkbuf_4
set cell_delay [dict create \
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.91 \
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.50 \
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.37 \
    sky130_fd_sc_hd__clkbuf_4        0.24 \
    sky130_fd_sc_hd__clkbuf_2        0.17]

proc chain_sum {chain} {
    set sum 0.0
    foreach master $chain {
        set sum [expr {$sum + [dict get $::cell_delay $master]}]
    }
    return $sum
}

# Every chain that the cells can form, longest cells first: none, one cell
# of any master, or both end buffers with up to two of each delay cell and
# any number of the longest between them.
proc chain_choices {longest} {
    set middles [list {}]
    foreach master [lrange [dict keys $::cell_delay] 1 end] {
        set grown {}
        foreach middle $middles {
            foreach count {0 1 2} {
                lappend grown [concat $middle [lrepeat $count $master]]
            }
        }
        set middles $grown
    }
    set long [lindex [dict keys $::cell_delay] 0]
    set choices [list {}]
    foreach master [dict keys $::cell_delay] {
        lappend choices [list $master]
    }
    for {set count 0} {$count <= $longest} {incr count} {
        foreach middle $middles {
            lappend choices [concat [list $::chain_end] [lrepeat $count $long] $middle [list $::chain_end]]
        }
    }
    return $choices
}

# The chain whose delay comes nearest the one asked, among those whose
# delay lies within the bounds.
proc chain_for {delay {low -1e9} {high 1e9}} {
    set longest [expr {max(0, int($delay / [dict get $::cell_delay [lindex [dict keys $::cell_delay] 0]]) + 1)}]
    set best ""
    set best_error ""
    foreach chain [chain_choices $longest] {
        set sum [chain_sum $chain]
        if {$sum < $low - 1e-9 || $sum > $high + 1e-9} {
            continue
        }
        set error [expr {abs($delay - $sum)}]
        if {$best_error eq "" || $error < $best_error - 1e-9
            || (abs($error - $best_error) < 1e-9 && [llength $chain] < [llength $best])} {
            set best_error $error
            set best $chain
        }
    }
    return $best
}

# Measured delay of each chain master, averaged over the design's chains.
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
# Chains
# ----------------------------------------------------------------------------
# The cells of a chain stand in a row west of its tap, each one a cell
# width from the next, so that legalization moves them little.
proc set_chain {name chain} {
    lassign $::tap($name) buffer feed
    set input [$buffer findITerm A]
    set net [$input getNet]
    while {$net ne $feed} {
        set driver [[$net getFirstOutput] getInst]
        set upstream [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
    lassign [$buffer getLocation] x y
    set x [expr {$x / double($::micron)}]
    set y [expr {$y / double($::micron)}]
    set ::chain_cells($name) $chain
    set k 0
    foreach master $chain {
        set width [expr {[[$::db findMaster $master] getWidth] / double($::micron)}]
        set x [expr {$x - $width}]
        set net [add_clock_cell $master clk_${name}_delay$k $net $x $y]
        incr k
    }
    $input disconnect
    $input connect $net
    return $k
}

proc late_at {iterm} {
    get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# ----------------------------------------------------------------------------
# Shrinking rounds
# ----------------------------------------------------------------------------
# A tap's chain changes by the delay it misses, but by no more than the
# cap, which each round sets to half the largest change of the round
# before, so that every round changes less than the last. Gives the new
# chain, or the old one where no change is due.
proc next_chain {name error tolerance cap} {
    set old $::chain_cells($name)
    if {abs($error) <= $tolerance} {
        return $old
    }
    set old_sum [chain_sum $old]
    set wanted [expr {max(0.0, $old_sum + $error)}]
    set chain [chain_for $wanted [expr {$old_sum - $cap}] [expr {$old_sum + $cap}]]
    if {$chain eq "" || $chain eq $old} {
        return $old
    }
    set ::chain_change($name) [expr {[chain_sum $chain] - $old_sum}]
    return $chain
}

# ----------------------------------------------------------------------------
# clk1 pin driver
# ----------------------------------------------------------------------------
# Each bank's clk1 pin inverter is fixed, and its first stage takes the first
# master of the list that gives the read registers the margin at both
# corners with the pin inside its slew bounds, shortest delay first. Every
# step keeps the pin within bounds at every corner on the tables, since a
# slower first stage also gives the inverter a slower input. A delay cell
# ahead of the first stage comes only where the last step still misses the
# margin: at ss it costs about 2.5 times what it gains at ff, and clk1 is the
# latest sink. Needs read_margin.
set clk1_steps {
    sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__inv_4
}
set clk1_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_1
set clk1_pin_slew   {slow 0.060 fast 0.040}

proc pin_slew {name corner} {
    with_output_to_variable text [list report_slews -scene $corner -digits 4 [sta::find_pin $name]]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "clock_chain: no slew at $name"
    }
    return [expr {max($rise, $fall)}]
}

# {fits margin_slow margin_fast slew_slow slew_fast clk1_slow} of the bank's
# present clk1 driver
proc clk1_figures {bank registers aim} {
    set pin $bank.u_sram.u_macro/clk1
    set fits 1
    set figures {}
    foreach corner {slow fast} {
        lappend figures [lindex [read_margin $bank $registers $corner] 0]
        if {[lindex $figures end] < $aim} {
            set fits 0
        }
    }
    foreach corner {slow fast} {
        lappend figures [pin_slew $pin $corner]
        if {[lindex $figures end] > [dict get $::clk1_pin_slew $corner]} {
            set fits 0
        }
    }
    lappend figures [lindex [corner_arrival $pin slow] 1]
    return [list $fits {*}$figures]
}

# The first stage grows or shrinks about its left edge, so it is left for
# the next legalization to place.
proc set_master {inst master} {
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster $master]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

# Gives the nets of any delay cell added, for the routing of a routed stage.
proc size_clk1 {aim} {
    set nets {}
    dict for {bank registers} [read_registers] {
        set first [$::block findInst sram_pre_${bank}_clk1]
        if {$first eq "NULL"} {
            error "clock_chain: no clk1 pin driver in $bank"
        }
        set chosen ""
        foreach master $::clk1_steps {
            set_master $first $master
            set figures [clk1_figures $bank $registers $aim]
            puts [format "clk1: %s %-26s margin %.3f / %.3f ns, pin slew %.3f / %.3f ns, clk1 %.3f ns at ss%s" \
                $bank $master {*}[lrange $figures 1 end] [expr {[lindex $figures 0] ? ", fits" : ""}]]
            if {[lindex $figures 0]} {
                set chosen $master
                break
            }
        }
        if {$chosen eq "" && [$::block findInst clk_${bank}_clk1_hold] eq "NULL"} {
            set input [$first findITerm A]
            set feed [$input getNet]
            lassign [$first getLocation] x y
            $first setDoNotTouch 0
            $input disconnect
            set net [add_clock_cell $::clk1_delay_cell clk_${bank}_clk1_hold $feed [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
            $input connect $net
            $first setDoNotTouch 1
            lappend nets $feed $net
            set figures [clk1_figures $bank $registers $aim]
            puts [format "clk1: %s %s ahead of %s, margin %.3f / %.3f ns, pin slew %.3f / %.3f ns, clk1 %.3f ns at ss" \
                $bank $::clk1_delay_cell [lindex $::clk1_steps end] {*}[lrange $figures 1 end]]
        }
    }
    return $nets
}

proc read_registers {} {
    set banks {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(u_bank_[0-9]+)\.read_data} [$inst getName] -> bank] && [$inst findITerm CLK] ne "NULL"} {
            dict lappend banks $bank "[$inst getName]/CLK"
        }
    }
    return $banks
}
