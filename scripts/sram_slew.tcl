# ============================================================================
# sram_slew.tcl
# Slew at the SRAM pins against the SDC's pin limit, one corner
# ============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# The SDC sets the limit of the switching input pins for the corner whose
# library is loaded, and names their patterns; the timer holds no limit on a
# pin, so this check does. The tied mask and the clocks are reported only.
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
puts $report "# SRAM pins at $corner, mode $mode: limit $limit ns on [join $held {, }] pins (from the SDC), tables end at $table ns"
puts $report [format "%-10s %-8s %5s %10s %7s %6s %9s %9s  %s" \
    bank class pins "slew (ns)" "limit" "over" "setup" "hold" worst]

set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {get_full_name $cell}]]
if {[llength $macros] != 8} {
    verdict 0 "$mode $corner: [llength $macros] SRAM macros found, expected 8"
}
set measured 0
set over_pins {}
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
            if {$is_held && $slew > $limit} {
                incr over
                lappend over_pins [format "%s %.3f" [get_full_name $pin] $slew]
            }
            if {$class ni {clk0 clk1}} {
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
            [expr {$is_held ? $limit : "-"}] [expr {$is_held ? $over : "-"}] \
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

foreach class [dict keys $classes] {
    puts [format "INFO $mode $corner: %s pins worst %.3f ns at %s" $class $class_worst($class) $class_pin($class)]
}
verdict [expr {$measured == 8 * 53}] "$mode $corner: $measured held SRAM input pins measured (8 banks of 53)"
verdict [expr {$worst_setup ne "" && $worst_hold ne ""}] \
    "$mode $corner: SRAM input pins timed, worst setup slack [figure $worst_setup none] ns, worst hold slack [figure $worst_hold none] ns"
verdict [expr {![llength $over_pins]}] \
    "$mode $corner: worst SRAM input slew [format %.3f $worst_held] ns at $worst_held_pin, [llength $over_pins] pins over the limit of $limit ns"
if {[failed]} {
    exit 1
}
