# ============================================================================
# reset_window.tcl
# Edge at which the input port takes a falling rst_n
# ============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# ----------------------------------------------------------------------------
# Paths from the reset pin
# ----------------------------------------------------------------------------
# rst_n reaches the input port's registers as data, through the clear of the
# reset synchronizer, whose arc the timer leaves out by default. It is timed
# here from the clock edge at the pins, at both ends of its range, with the
# constraints' hold exception on the pin lifted. The clears of all other
# registers stay off: once the internal reset is low it holds both inputs
# at their reset value, so a later change behind another cleared register
# (the sequencer's strip_release, 8.2 ns at ss) cannot move them.
sta::set_preset_clr_arcs_enabled 1
foreach cell [get_cells -hierarchical *] {
    if {[string match u_reset_sync.* [get_full_name $cell]]} {
        continue
    }
    foreach clear {RESET_B SET_B} {
        if {[get_pins -quiet [get_full_name $cell]/$clear] ne ""} {
            set_disable_timing -from $clear -to Q $cell
        }
    }
}
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock clk [get_ports rst_n]

# The registers by their RTL names, whatever suffix synthesis gave them
set patterns {
    tready     u_stream_in.s_axis_tready$*
    port_reset u_stream_in.port_reset_n$*
}

# One figure of a report, by the label of its line
proc report_figure {label args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full -digits 3
    set text [sta::redirect_string_end]
    # The first line of the label, since the slack summary repeats the
    # arrival with its sign changed
    foreach line [split $text \n] {
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+$label\\s*\$" $line -> figure]} {
            return $figure
        }
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$label\\s*\$" $line -> delta]} {
            return $delta
        }
    }
    return ""
}

proc clock_at {pin kind} {
    set value [get_property [get_pins $pin] arrival_${kind}_rise]
    format %.3f $value
}

set registers {}
foreach {role pattern} $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        verdict 0 "$mode $corner: [llength $cells] registers match $pattern, where one is needed"
        continue
    }
    lappend registers $role [get_full_name [lindex $cells 0]]
}
if {[llength $registers] != 4} {
    exit 1
}

set figures {}
foreach {role name} $registers {
    set data $name/D
    dict set figures $role reset_late  [report_figure "data arrival time" -fall_from [get_ports rst_n] -to $data -path_delay max]
    dict set figures $role reset_early [report_figure "data arrival time" -fall_from [get_ports rst_n] -to $data -path_delay min]
    dict set figures $role clock_early [clock_at $name/CLK min]
    dict set figures $role clock_late  [clock_at $name/CLK max]
    set clocked [all_registers -clock_pins]
    set setup [report_figure "library setup time" -from $clocked -to $data -path_delay max]
    dict set figures $role setup [expr {$setup eq "" ? "" : -$setup}]
    dict set figures $role hold [report_figure "library hold time" -from $clocked -to $data -path_delay min]
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# The register surely takes the reset at an edge where rst_n falls before
# its earliest clock less its latest path and setup time, counted from the
# same edge at the pins, and surely at the next edge where it falls after
# its latest clock less its earliest path plus hold time.
set ready_pin [report_figure "data arrival time" -from [get_pins [dict get $registers tready]/CLK] -to [get_ports s_axis_tready] -path_delay max]
set ready_pin_early [report_figure "data arrival time" -from [get_pins [dict get $registers tready]/CLK] -to [get_ports s_axis_tready] -path_delay min]

puts [format "%-11s %8s %8s %8s %8s %8s %8s %10s %10s" register reset reset clock clock setup hold "taken at" "taken at"]
puts [format "%-11s %8s %8s %8s %8s %8s %8s %10s %10s" "" early late early late "" "" "the edge" "next edge"]
set complete 1
foreach {role name} $registers {
    set values [lmap key {reset_early reset_late clock_early clock_late setup hold} {dict get $figures $role $key}]
    if {"" in $values} {
        set complete 0
        verdict 0 "$mode $corner: $role, a figure of the reports was not found ([join $values ,])"
        continue
    }
    lassign $values reset_early reset_late clock_early clock_late setup hold
    set before [expr {$clock_early - $reset_late - $setup}]
    set after  [expr {$clock_late - $reset_early + $hold}]
    dict set figures $role before $before
    dict set figures $role after $after
    puts [format "%-11s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %+10.3f %+10.3f" $role \
        $reset_early $reset_late $clock_early $clock_late $setup $hold $before $after]
}
puts [format "s_axis_tready at the pin after the clock edge: %s to %s ns" $ready_pin_early $ready_pin]

# The port state is cleared no sooner than tready falls: wherever its
# register takes the reset, tready has surely taken it by the next edge, at
# which the state is cleared.
set period [get_property [get_clocks clk] period]
if {$complete} {
    set order [expr {[dict get $figures port_reset after] < [dict get $figures tready before] + $period}]
    verdict $order [format "%s %s: rst_n taken by tready where it falls before %+.3f ns and surely by the next edge after %+.3f ns, the port state one edge after it" \
        $mode $corner [dict get $figures tready before] [dict get $figures tready after]]
}
exit [failed]
