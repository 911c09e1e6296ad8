# ============================================================================
# clock_chain.tcl
# Top clock cells and the delay chains ahead of the taps
# ============================================================================
# Needs ::db, ::block and ::micron. A tap is one buffer whose input can take
# a chain of delay cells: ::tap(NAME) holds {tap buffer, feeding net, kind,
# leaf pins}. ::cell_delay holds each delay cell's delay as last measured.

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

# The chain is the set of delay cells whose sum comes nearest the delay,
# with the delay of each cell as measured in the last round: up to two of
# each delay cell and two clock buffers for the last steps.
proc chain_for {delay} {
    set delays $::cell_delay
    set long [lindex [dict keys $delays] 0]
    set step [dict get $delays $long]
    set sums [dict create {} 0.0]
    foreach master [lrange [dict keys $delays] 1 end-3] {
        foreach {chain sum} $sums {
            foreach count {1 2} {
                dict set sums [concat $chain [lrepeat $count $master]] \
                    [expr {$sum + $count * [dict get $delays $master]}]
            }
        }
    }
    foreach round {1 2} {
        foreach {chain sum} $sums {
            foreach master [lrange [dict keys $delays] end-2 end] {
                dict set sums [concat $chain $master] [expr {$sum + [dict get $delays $master]}]
            }
        }
    }
    set best {}
    set best_error ""
    for {set a 0} {$a <= int($delay / $step) + 1} {incr a} {
        foreach {chain sum} $sums {
            set error [expr {abs($delay - $a * $step - $sum)}]
            if {$best_error eq "" || $error < $best_error - 1e-9} {
                set best_error $error
                set best [concat [lrepeat $a $long] $chain]
            }
        }
    }
    return $best
}

proc chain_sum {chain} {
    set sum 0.0
    foreach master $chain {
        set sum [expr {$sum + [dict get $::cell_delay $master]}]
    }
    return $sum
}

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
    set k 0
    set ::chain_cells($name) $chain
    set ::chain_guess($name) [chain_sum $chain]
    foreach master $chain {
        set net [add_clock_cell $master clk_${name}_delay$k $net [expr {$x / double($::micron)}] \
            [expr {$y / double($::micron)}]]
        incr k
    }
    $input disconnect
    $input connect $net
    return $k
}

proc late_at {iterm} {
    get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
