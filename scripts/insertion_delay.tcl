# ============================================================================
# insertion_delay.tcl
# Clock insertion delay, skew and bank read register clocking
# ============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

set max_insertion   6.0
set max_skew        0.7
set read_margin     0.05
set judge_insertion [expr {$corner eq $::env(CHECK_INSERTION_CORNER)}]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# The sinks are the edge-triggered clock pins of the flops of both levels and
# the banks' clk0 and clk1. Clock gates and lockup latches are not sinks.
set groups {}
set late {}
set cells {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        set group "SRAM clock pins"
    } elseif {[regexp {^(u_partition_\d+)/} $name -> instance]} {
        set group $instance
    } else {
        set group "top flops"
    }
    dict lappend groups $group $name
    dict set late $name [get_property $pin arrival_max_rise]
    dict set cells $name $cell
}

proc stats {names} {
    set values [lmap name $names { dict get $::late $name }]
    set sorted [lsort -real $values]
    list [llength $values] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc figure {value} {
    format %.3f $value
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
if {$judge_insertion} {
    set all {}
    foreach group [concat $partitions [list "top flops" "SRAM clock pins"]] {
        if {![dict exists $groups $group]} {
            verdict 0 "$corner insertion $group: no clock pins found"
            continue
        }
        set names [dict get $groups $group]
        lappend all {*}$names
        lassign [stats $names] count low high mean
        verdict [expr {$high <= $max_insertion}] \
            "$corner insertion $group: $count pins, min [figure $low], max [figure $high], mean [figure $mean] ns (at most $max_insertion)"

        # One report for each group
        set file [string map {" " _} $group]
        set channel [open $out/$file.rpt w]
        puts $channel "Clock insertion delay of $group in cla_top, corner $corner, late"
        puts $channel ""
        puts $channel [join $database \n]
        puts $channel ""
        puts $channel [format "%-24s %8d" "clock pins" $count]
        puts $channel [format "%-24s %8.3f ns" "minimum" $low]
        puts $channel [format "%-24s %8.3f ns" "maximum" $high]
        puts $channel [format "%-24s %8.3f ns" "mean" $mean]
        puts $channel [format "%-24s %8.3f ns" "spread" [expr {$high - $low}]]
        if {[string match u_partition_* $group]} {
            set pins [get_pins -of_objects [get_nets $group/clk] -filter "direction == input"]
            set entry [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
            puts $channel [format "%-24s %8.3f ns" "partition clock pin" $entry]
            puts $channel [format "%-24s %8.3f ns" "pin to leaves, max" [expr {$high - $entry}]]
        }
        puts $channel ""
        puts $channel "Latest clock pins"
        set ranked [lsort -real -decreasing -index 1 [lmap name $names { list $name [dict get $late $name] }]]
        foreach item [lrange $ranked 0 9] {
            puts $channel [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
        }
        puts $channel "Earliest clock pins"
        foreach item [lrange [lreverse $ranked] 0 9] {
            puts $channel [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
        }
        if {$group eq "SRAM clock pins"} {
            puts $channel "Every SRAM clock pin"
            foreach item [lsort -index 0 $ranked] {
                puts $channel [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
            }
        }
        close $channel
    }

    if {[llength $all]} {
        lassign [stats $all] count low high mean
        set skew [expr {$high - $low}]
        verdict [expr {$skew <= $max_skew}] \
            "$corner skew across both levels: [figure $skew] ns over $count pins, [figure $low] to [figure $high] ns, mean [figure $mean] ns (at most $max_skew)"
    }

    # Clock windows, at the slow corner only
    set windows {
        "partition clock pins"   3.25 3.40
        "partition flip-flops"   4.70 5.00
        "top flip-flops"         4.70 5.00
        "bank read registers"    4.50 4.75
        "SRAM clk0 pins"         4.70 5.00
        "SRAM clk1 pins"         4.75 5.05
    }
    set members {}
    foreach group $partitions {
        if {[dict exists $groups $group]} {
            dict lappend members "partition flip-flops" {*}[dict get $groups $group]
            # The partition's clk port is hierarchical in the flat link, so
            # its pin counts as the cell inputs on its net.
            set entry [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $group/clk] \
                -filter "direction == input"] { get_property $pin arrival_max_rise }]]
            dict set late $group/clk $entry
            dict lappend members "partition clock pins" $group/clk
        }
    }
    foreach group {"top flops" "SRAM clock pins"} {
        if {![dict exists $groups $group]} {
            continue
        }
        foreach name [dict get $groups $group] {
            if {[regexp {/clk([01])$} $name -> port]} {
                dict lappend members "SRAM clk$port pins" $name
            } elseif {[regexp {^u_bank_\d+\.read_data\[} $name]} {
                dict lappend members "bank read registers" $name
            } else {
                dict lappend members "top flip-flops" $name
            }
        }
    }
    if {[info exists ::env(CHECK_WINDOW_CORNER)] && $corner ne $::env(CHECK_WINDOW_CORNER)} {
        set windows {}
    }
    foreach {window floor ceiling} $windows {
        if {![dict exists $members $window]} {
            verdict 0 "$corner window $window: no clock pins found"
            continue
        }
        lassign [stats [dict get $members $window]] count low high mean
        verdict [expr {$low >= $floor && $high <= $ceiling}] \
            "$corner window $window: $count pins, [figure $low] to [figure $high] ns (within $floor to $ceiling)"
    }
}

# ----------------------------------------------------------------------------
# Bank read registers
# ----------------------------------------------------------------------------
# The macro holds dout1 only until shortly after the rising edge of clk1,
# which its Liberty does not model. Each read register must therefore be
# clocked, late and with its hold time, at least the margin before the
# bank's clk1 is early. The part of the tree that both pins share cannot be
# late and early at once, so its spread is credited back, as clock
# reconvergence pessimism removal does. The report gives both figures.

# Clock pins from a sink up the tree to the clock port
proc tree_pins {pin} {
    set chain [list $pin]
    while {[set net [get_nets -quiet -of_objects $pin]] ni {"" NULL}} {
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {![get_property $candidate is_hierarchical]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend chain $driver
        set next ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $candidate]} {
                set next $candidate
            }
        }
        if {$next eq ""} {
            break
        }
        lappend chain $next
        set pin $next
    }
    return $chain
}

# Late less early arrival at the last pin that both clock paths share, for
# the edge that becomes the register's rising edge
proc shared_credit {register clk1} {
    set upper [lmap pin [tree_pins $clk1] { get_full_name $pin }]
    foreach pin [tree_pins $register] {
        if {[get_full_name $pin] in $upper} {
            set sink [get_property $register arrival_max_rise]
            set best ""
            foreach edge {rise fall} {
                set late [get_property $pin arrival_max_$edge]
                if {$late ne "" && $late <= $sink && ($best eq "" || $late > [lindex $best 0])} {
                    set best [list $late [get_property $pin arrival_min_$edge]]
                }
            }
            return [expr {$best eq "" ? 0.0 : [lindex $best 0] - [lindex $best 1]}]
        }
    }
    return 0.0
}

# Read registers of each bank
set banks {}
foreach name [dict get $groups "top flops"] {
    if {[regexp {^u_bank_(\d+)\.read_data\[} $name -> bank]} {
        dict lappend banks $bank $name
    }
}
if {[dict size $banks] != 8} {
    verdict 0 "$corner read registers: found for [dict size $banks] banks, expected 8"
}
foreach bank [lsort -integer [dict keys $banks]] {
    if {[llength [dict get $banks $bank]] != 32} {
        verdict 0 "$corner bank $bank read registers: [llength [dict get $banks $bank]] found, expected 32"
    }
    set clk1 [get_pins u_bank_$bank.u_sram.u_macro/clk1]
    set limit [expr {[get_property $clk1 arrival_min_rise] - $read_margin}]
    set worst ""
    set missing 0
    foreach name [dict get $banks $bank] {
        set data [get_pins -of_objects [dict get $cells $name] -filter "lib_pin_name == D"]
        set ends [find_timing_paths -to $data -path_delay min]
        if {![llength $ends]} {
            incr missing
            continue
        }
        set hold [sta::time_sta_ui [[lindex $ends 0] margin]]
        set slack [expr {$limit - [dict get $late $name] - $hold}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name [dict get $late $name] $hold]
        }
    }
    if {$missing || $worst eq ""} {
        verdict 0 "$corner bank $bank read registers: $missing of [llength [dict get $banks $bank]] without a hold check"
        continue
    }
    lassign $worst slack name arrival hold
    set credit [shared_credit [get_pins -of_objects [dict get $cells $name] -filter "lib_pin_name == CLK"] $clk1]
    verdict [expr {$slack + $credit >= 0}] [format "%s bank %d read registers: clock %.3f + hold %.3f <= clk1 %.3f - %.2f ns, margin %.3f ns at %s with the shared tree credited (%.3f ns without)" \
        $corner $bank $arrival $hold [expr {$limit + $read_margin}] $read_margin [expr {$slack + $credit}] [file dirname $name] $slack]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set channel [open $out/summary_$corner.rpt w]
puts $channel "Clock insertion delay and read register clocking of cla_top, corner $corner"
puts $channel ""
puts $channel [join $database \n]
puts $channel ""
puts $channel [join $verdicts \n]
close $channel

exit [failed]
