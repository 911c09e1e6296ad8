# ============================================================================
# handoff_sdc.tcl
# Stand-alone hand-off SDC of the top, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] read_top.tcl]

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit    [file normalize $::env(HANDOFF_KIT_SDC)]
set output $::env(HANDOFF_OUTPUT)

# ----------------------------------------------------------------------------
# Source lines
# ----------------------------------------------------------------------------
# The SDC with the files that it sources beside it put in place, each without
# its banner
proc expand {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[regexp {^# =+$} [lindex $lines 0]]} {
        set lines [lrange $lines [expr {[lsearch -exact $lines ""] + 1}] end]
    }
    set found {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$} $line -> name]} {
            lappend found {*}[expand [file join [file dirname $path] $name]]
        } else {
            lappend found $line
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clock arrival at the reference register
# ----------------------------------------------------------------------------
# Clock, reference pin, and the late and early arrival of the clock's rising
# edge at that pin, from the words that at_mean_arrival gives
proc reference {words} {
    set options [dict create {*}$words]
    set clock [dict get $options -clock]
    if {![dict exists $options -reference_pin]} {
        return [list $clock "" 0.0 0.0]
    }
    set pin [dict get $options -reference_pin]
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    list $clock [get_full_name $pin] $late $early
}

# ----------------------------------------------------------------------------
# Hand-off lines
# ----------------------------------------------------------------------------
# Comment lines of at most 78 characters
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 78} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
}

set name [file tail $output]
set layout [lindex [exec sha256sum $::env(HANDOFF_DEF)] 0]
set lines [list \
    "# [string repeat = 76]" \
    "# $name" \
    "# Top constraints in mode $mode at $corner" \
    "# [string repeat = 76]" \
    ""]
lappend lines {*}[comment "Written from [file tail $::env(HANDOFF_SDC)] with its port delays resolved\
    on the routed top, whose [file tail $::env(HANDOFF_DEF)] has the sha256 $layout."] ""

set references {}
foreach line [expand $::env(HANDOFF_SDC)] {
    # The kit's procedure is replaced by its result below.
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
        if {[file normalize $path] ne $kit} {
            error "handoff_sdc.tcl: cannot put $path in place: $line"
        }
        continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        lassign [reference [set ::$variable]] clock pin late early
        if {[dict exists $references $variable]} {
            error "handoff_sdc.tcl: $variable is set twice"
        }
        dict set references $variable [list $clock $late $early]
        if {$pin eq ""} {
            error "handoff_sdc.tcl: no clock tree behind $clock, so there is no mean arrival to resolve"
        }
        lappend lines {*}[comment "Behind the built tree the clock is propagated. The port delays below\
            count from its arrival at $pin, the register nearest the mean arrival at the port registers:\
            [format %.3f $late] ns late and [format %.3f $early] ns early at $corner."] \
            "set_propagated_clock \[all_clocks\]"
        continue
    }

    set pattern {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(\S+)(\s.*)$}
    if {[regexp $pattern $line -> indent command gap variable gap2 side gap3 value rest]} {
        if {![dict exists $references $variable]} {
            error "handoff_sdc.tcl: \$$variable is not a mean arrival: $line"
        }
        if {![string is double -strict $value]} {
            error "handoff_sdc.tcl: $value is not a figure: $line"
        }
        lassign [dict get $references $variable] clock late early
        set offset [expr {$side eq "max" ? $late : $early}]
        set figure [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
        lappend lines "$indent$command$gap-clock $clock$gap2-$side$gap3[format %.3f $figure] [string trimleft $rest]"
        continue
    }

    # A figure that the SDC takes from the loaded libraries is written out as
    # its value at this corner.
    if {[regexp {^\s*set\s+(\w+)\s+\[.*\[get_libs\s} $line -> variable]} {
        if {![info exists ::$variable] || ![string is double -strict [set ::$variable]]} {
            error "handoff_sdc.tcl: $variable has no figure at $corner: $line"
        }
        lappend lines {*}[comment "The value of $variable at $corner, which the flow's SDC takes from\
            the loaded cell library."] "set $variable [set ::$variable]"
        continue
    }

    # Anything else that leans on the kit cannot be written out.
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}} $line]} {
        error "handoff_sdc.tcl: cannot resolve $line"
    }
    foreach variable [dict keys $references] {
        if {[string first "\$$variable" $line] >= 0} {
            error "handoff_sdc.tcl: cannot resolve $line"
        }
    }
    lappend lines $line
}

if {![dict size $references]} {
    error "handoff_sdc.tcl: [file tail $::env(HANDOFF_SDC)] has no port delay from the mean arrival"
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "handoff_sdc.tcl: $output"
