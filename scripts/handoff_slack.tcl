# ============================================================================
# handoff_slack.tcl
# Worst slacks of the routed top under one SDC
# ============================================================================

source [file join [file dirname [info script]] read_top.tcl]

proc ns {value} {
    if {[string is double -strict $value]} {
        return [format %.4f $value]
    }
    return $value
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
# Each port's own slack is the worst of the paths through it, so that a port
# delay that no worst path shows still counts.
set lines [list [format "worst setup %s hold %s" \
    [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]]]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
foreach port [lsort -dictionary $ports] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    lappend lines [format "port %s setup %s hold %s" $port \
        [ns [get_property $object slack_max]] [ns [get_property $object slack_min]]]
}

# The figures that the SDC gives the SRAM pins, which the timer holds on no
# pin, are compared as they stand.
foreach variable {sram_pin_slew sram_pins} {
    if {[info exists ::$variable]} {
        lappend lines "limit $variable [set ::$variable]"
    }
}

set channel [open $::env(HANDOFF_RESULT) w]
puts $channel [join $lines \n]
close $channel

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach min_max {max min} {
    report_checks -path_delay $min_max -group_path_count 1 -format full_clock_expanded -digits 4
}
