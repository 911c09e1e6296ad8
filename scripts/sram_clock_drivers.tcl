# ============================================================================
# sram_clock_drivers.tcl
# Driver and distance of each SRAM clock pin
# ============================================================================

set report_path $::env(CHECK_CLOCK_DRIVERS)
set failures 0

proc fault {text} {
    puts "FAIL clock drivers: $text"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {![file isfile $::env(CHECK_DEF)]} {
    fault "no layout $::env(CHECK_DEF)"
    exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return {}
    }
    list $x $y
}

set macros {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort $macros]
if {[llength $macros] != 8} {
    fault "[llength $macros] SRAM macros in the layout, expected 8"
}

set rows {}
foreach name $macros {
    set inst [$block findInst $name]
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            fault "$name/$pin is not connected"
            continue
        }
        set drivers [lmap candidate [$net getITerms] {
            expr {[$candidate isOutputSignal] ? $candidate : [continue]}
        }]
        if {[llength $drivers] != 1} {
            fault "$name/$pin: net [$net getName] has [llength $drivers] drivers"
            continue
        }
        set driver [lindex $drivers 0]
        set here [pin_point $iterm]
        set there [pin_point $driver]
        if {![llength $here] || ![llength $there]} {
            fault "$name/$pin: no pin shape to measure from"
            continue
        }
        set distance [expr {(abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])) / double($units)}]
        if {[$net getWire] eq "NULL"} {
            fault "$name/$pin: net [$net getName] is not routed"
        }
        set driver_inst [$driver getInst]
        lappend rows [list $name/$pin [$driver_inst getName]/[[$driver getMTerm] getName] \
            [[$driver_inst getMaster] getName] $distance [$net getName]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $report_path w]
puts $channel "# SRAM clock pins of $::env(CHECK_DEF): driver and Manhattan distance between pin centres"
puts $channel [format "%-32s %-38s %-28s %9s  %s" pin driver master "dist (um)" net]
foreach row $rows {
    lassign $row pin driver master distance net
    puts $channel [format "%-32s %-38s %-28s %9.1f  %s" $pin $driver $master $distance $net]
}
close $channel

if {[llength $rows] != 16} {
    fault "[llength $rows] clock pins measured, expected 16"
}
if {$failures} {
    exit 1
}
puts "PASS clock drivers: 16 SRAM clock pins with their drivers in $report_path"
