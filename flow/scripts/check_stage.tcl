# ============================================================================
# check_stage.tcl
# Stage checks on constraints, macros and supplies
# ============================================================================

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

# Inputs bounded by set_max_delay alone (ASYNC_PORTS) may go without an
# input delay; every other warning of the timing setup fails.
set async_ports [expr {[info exists ::env(ASYNC_PORTS)] ? $::env(ASYNC_PORTS) : {}}]
with_output_to_variable setup_log {
    check_setup -verbose
}
puts -nonewline $setup_log
set warning ""
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        set warning $text
        if {![regexp {input ports? missing set_input_delay} $text]} {
            lappend failures "timing setup: $text"
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [regexp {input ports? missing set_input_delay} $warning]} {
        if {$name ni $async_ports} {
            lappend failures "timing setup: input $name has no input delay"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0 || ![$other isPlaced]} {
            continue
        }
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAIL: $failure"
    }
    exit 1
}
puts "CHECK PASS: constraints, macros and supplies"
