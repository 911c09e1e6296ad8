# ============================================================================
# sram_slew.tcl
# Slew at the SRAM pins against the SDC's pin limit, one corner
# ============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# The SDC sets the limit of the switching input pins for the corner whose
# library is loaded, and names their patterns; the timer holds no limit on a
# pin, so this check does. The tied mask is reported only.
# The macro's Liberty tables end at an input slew of 0.04 ns.
set table 0.04
foreach variable {sram_pin_slew sram_pins} {
    if {![info exists ::$variable]} {
        verdict 0 "$mode $corner: the constraints set no $variable"
        exit 1
    }
}
set limit $::sram_pin_slew
set classes {
    address  {addr0* addr1*}
    data     {din0*}
    select   {csb0 csb1 web0}
    mask     {wmask0*}
    clk0     {clk0}
    clk1     {clk1}
}
set held {address data select}
# Clock pins take the held pins' sram_pin_slew, as the macro's clock slew index also ends at 0.04 ns.
set clocks {clk0 clk1}

# Every pattern of the SDC belongs to a held class, and every held pattern
# to the SDC.
set held_patterns [concat {*}[lmap class $held {dict get $classes $class}]]
if {[lsort $held_patterns] ne [lsort $::sram_pins]} {
    verdict 0 "$mode $corner: the held pin classes ($held_patterns) differ from the SDC's sram_pins ($::sram_pins)"
}

proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# The pin's slack in ns, as the property gives it, or empty where no path
# is constrained
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# A figure in ns, or a dash or word where there is none
proc figure {value {none -}} {
    if {$value eq ""} {
        return $none
    }
    format %.3f $value
}

set report [open $out/sram_slew.rpt w]
puts $report "# SRAM pins at $corner, mode $mode: limit $limit ns on [join [concat $held $clocks] {, }] pins (from the SDC), tables end at $table ns"
puts $report [format "%-10s %-8s %5s %10s %7s %6s %9s %9s  %s" \
    bank class pins "slew (ns)" "limit" "over" "setup" "hold" worst]

set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {get_full_name $cell}]]
if {[llength $macros] != 8} {
    verdict 0 "$mode $corner: [llength $macros] SRAM macros found, expected 8"
}
set measured 0
set clock_pins {}
set over_pins {}
set held_over 0
set clock_over 0
set worst_held 0.0
set worst_held_pin ""
set worst_setup ""
set worst_hold ""
foreach class [dict keys $classes] {
    set class_worst($class) 0.0
    set class_pin($class) ""
}
foreach macro $macros {
    regexp {^(u_bank_\d+)} $macro -> bank
    foreach {class patterns} $classes {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $macro/$pattern]
        }
        if {![llength $pins]} {
            verdict 0 "$mode $corner: $macro has no $class pins"
            continue
        }
        set is_held [expr {$class in $held}]
        set is_judged [expr {$is_held || $class in $clocks}]
        set worst 0.0
        set worst_pin ""
        set over 0
        set setup ""
        set hold ""
        foreach pin $pins {
            set slew [pin_slew $pin]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$is_judged && $slew > $limit} {
                incr over
                lappend over_pins [format "%s %.3f" [get_full_name $pin] $slew]
                incr [expr {$is_held ? "held_over" : "clock_over"}]
            }
            if {$class in $clocks} {
                lappend clock_pins $pin
            } else {
                foreach side {max min} {
                    set slack [pin_slack $pin $side]
                    if {$slack eq ""} {
                        continue
                    }
                    set name [expr {$side eq "max" ? "setup" : "hold"}]
                    if {[set $name] eq "" || $slack < [set $name]} {
                        set $name $slack
                    }
                }
            }
        }
        if {$is_held} {
            incr measured [llength $pins]
            if {$worst > $worst_held} {
                set worst_held $worst
                set worst_held_pin $worst_pin
            }
            foreach name {setup hold} {
                set all worst_$name
                if {[set $name] ne "" && ([set $all] eq "" || [set $name] < [set $all])} {
                    set $all [set $name]
                }
            }
        }
        if {$worst > $class_worst($class)} {
            set class_worst($class) $worst
            set class_pin($class) $worst_pin
        }
        puts $report [format "%-10s %-8s %5d %10.3f %7s %6s %9s %9s  %s" $bank $class [llength $pins] $worst \
            [expr {$is_judged ? $limit : "-"}] [expr {$is_judged ? $over : "-"}] \
            [figure $setup] [figure $hold] $worst_pin]
    }
}
puts $report ""
puts $report "# Worst of each class over the eight banks"
foreach class [dict keys $classes] {
    puts $report [format "%-8s %.3f ns  %s" $class $class_worst($class) $class_pin($class)]
}
puts $report [format "# worst setup slack at the held pins %s ns, worst hold slack %s ns" \
    [figure $worst_setup none] [figure $worst_hold none]]
if {[llength $over_pins]} {
    puts $report ""
    puts $report "# Pins over $limit ns"
    puts $report [join $over_pins \n]
}
close $report

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Driver, input slew, wire and distance of each clock pin
with_output_to_variable units {
    report_units
}
if {![regexp {capacitance\s+1pF} $units]} {
    verdict 0 "$mode $corner: capacitance is not in pF ([string trim $units])"
}

set distance {}
set layout_report $::env(CHECK_CLOCK_DRIVERS)
if {![file isfile $layout_report]} {
    verdict 0 "$mode $corner: no clock driver report $layout_report"
} else {
    set channel [open $layout_report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(u_bank_\S+)\s+\S+\s+\S+\s+([0-9.]+)\s} $line -> name um]} {
            dict set distance $name $um
        }
    }
    close $channel
}

proc pin_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return {}
    }
    list $net [lindex $drivers 0]
}

proc wire_cap {net} {
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance:\s*([-0-9.eE+]+)} $text -> cap]} {
        return ""
    }
    expr {$cap * 1000.0}
}

set clock_report [open $out/clock_pins.rpt w]
puts $clock_report "# SRAM clock pins at $corner, mode $mode: limit $limit ns (sram_pin_slew), slews as the timer reads them at the pin"
puts $clock_report [format "%-30s %7s %7s %7s %5s  %-32s %-10s %8s %8s %8s" \
    pin rise fall slew over driver master "in (ns)" "wire fF" "dist um"]
set clock_worst 0.0
set clock_worst_pin ""
set described 0
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set slew [pin_slew $pin]
    if {$slew > $clock_worst} {
        set clock_worst $slew
        set clock_worst_pin $name
    }
    set found [pin_driver $pin]
    if {![llength $found]} {
        verdict 0 "$mode $corner: $name has no single driver"
        continue
    }
    lassign $found net driver
    set cell [get_cells -of_objects $driver]
    set input_slew 0.0
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set input_slew [expr {max($input_slew, [pin_slew $input])}]
    }
    set cap [wire_cap $net]
    if {$cap eq ""} {
        verdict 0 "$mode $corner: no wire capacitance for [get_full_name $net]"
        continue
    }
    if {![dict exists $distance $name]} {
        verdict 0 "$mode $corner: $name is not in $layout_report"
        continue
    }
    incr described
    puts $clock_report [format "%-30s %7.4f %7.4f %7.4f %5s  %-32s %-10s %8.3f %8.2f %8.1f" $name \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $slew \
        [expr {$slew > $limit ? "yes" : "-"}] [get_full_name $driver] \
        [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]] $input_slew $cap \
        [dict get $distance $name]]
}
close $clock_report

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
foreach class [dict keys $classes] {
    puts [format "INFO $mode $corner: %s pins worst %.3f ns at %s" $class $class_worst($class) $class_pin($class)]
}
verdict [expr {$measured == 8 * 53}] "$mode $corner: $measured held SRAM input pins measured (8 banks of 53)"
verdict [expr {$worst_setup ne "" && $worst_hold ne ""}] \
    "$mode $corner: SRAM input pins timed, worst setup slack [figure $worst_setup none] ns, worst hold slack [figure $worst_hold none] ns"
verdict [expr {!$held_over}] \
    "$mode $corner: worst SRAM input slew [format %.3f $worst_held] ns at $worst_held_pin, $held_over pins over the limit of $limit ns"
verdict [expr {[llength $clock_pins] == 16 && $described == 16}] \
    "$mode $corner: [llength $clock_pins] SRAM clock pins measured, $described with driver, wire and distance (8 banks of 2)"
verdict [expr {!$clock_over}] \
    "$mode $corner: worst SRAM clock pin slew [format %.3f $clock_worst] ns at $clock_worst_pin, $clock_over of [llength $clock_pins] pins over the limit of $limit ns"
if {[failed]} {
    exit 1
}
