# ============================================================================
# flat_timing.tcl
# Flat timing of top and partitions in one mode
# ============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# Worst path of a set, as {slack startpoint endpoint}, or {} when none is
# constrained
proc worst {min_max args} {
    set ends [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set start [[$end path] start_path]
    list [$end slack] [get_full_name [$start pin]] [get_full_name [$end pin]]
}

proc judge {text min_max args} {
    set found [worst $min_max {*}$args]
    if {![llength $found]} {
        verdict 0 "$::mode $::corner $text: no path found"
        return
    }
    lassign $found slack from to
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    verdict [expr {$slack >= 0}] "$::mode $::corner $text $check: [ns $slack] ns, $from to $to"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
foreach {check min_max} {setup max hold min} {
    set wns [sta::worst_slack_cmd $min_max]
    set tns [sta::total_negative_slack_cmd $min_max]
    verdict [expr {$wns >= 0}] "$mode $corner $check: WNS [ns $wns] ns, TNS [ns $tns] ns"
}

# ----------------------------------------------------------------------------
# Shift bus
# ----------------------------------------------------------------------------
# Window registers of an edge column to the neighbour's result registers. The
# registers are found in the fan-in and fan-out of the shift bus pins, since
# a -through on a pin costs a full search of its own.
set shift_paths {}
for {set p 0} {$p < [llength $partitions] - 1} {incr p} {
    set west [lindex $partitions $p]
    set east [lindex $partitions [expr {$p + 1}]]
    foreach {from to output input} [list $west $east east_out west_in $east $west west_out east_in] {
        set starts [get_fanin -to [get_pins $from/$output*] -startpoints_only -flat]
        set ends [get_fanout -from [get_pins $to/$input*] -endpoints_only -flat]
        lappend shift_paths "$from to $to" $starts $ends
        foreach min_max {max min} {
            judge "shift bus $from to $to" $min_max -from $starts -to $ends
        }
    }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Port 0 drives nothing, so the paths that the macros launch are those of
# dout1. A -through on the 256 pins costs a full search of its own.
set macros [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
if {[llength $macros] != 8} {
    verdict 0 "$mode $corner banks: [llength $macros] SRAM macros linked, expected 8"
}
foreach min_max {max min} {
    judge "SRAM read data" $min_max -from $macros
    judge "SRAM inputs" $min_max -to $macros
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $out/${mode}_${corner}.rpt
set channel [open $report w]
puts $channel "Flat timing of cla_top, mode $mode, corner $corner"
puts $channel ""
puts $channel [join $database \n]
puts $channel ""
puts $channel [join $verdicts \n]
puts $channel ""
close $channel

foreach min_max {max min} {
    report_checks -path_delay $min_max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}
foreach {name starts ends} $shift_paths {
    foreach min_max {max min} {
        report_checks -path_delay $min_max -from $starts -to $ends -format full_clock_expanded -digits 3 >> $report
    }
}
foreach min_max {max min} {
    report_checks -path_delay $min_max -from $macros -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay $min_max -to $macros -format full_clock_expanded -digits 3 >> $report
}

exit [failed]
