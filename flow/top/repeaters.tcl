# ============================================================================
# repeaters.tcl
# Planned repeater chains laid into the top
# ============================================================================

set repeater_block  [ord::get_db_block]
set repeater_micron [$repeater_block getDbUnitsPerMicron]
set repeater_core   [$repeater_block getCoreArea]
set repeater_count  0
set repeater_nets   0
set repeater_moves  0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# An instance pin is named inst/pin, a port by its own name.
proc repeater_term {pin_name} {
    set cut [string last / $pin_name]
    if {$cut < 0} {
        set bterm [$::repeater_block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
            error "repeaters: no port $pin_name"
        }
        return $bterm
    }
    set inst [$::repeater_block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "repeaters: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        error "repeaters: no pin $pin_name"
    }
    return $iterm
}

proc repeater_on_net {term net pin_name} {
    if {[$term getNet] ne $net} {
        error "repeaters: $pin_name is not on net [$net getName]"
    }
}

# ----------------------------------------------------------------------------
# Plan edits
# ----------------------------------------------------------------------------
# The repair runs before legalization, so a cell of a planned net that global
# placement left over a block is set where the plan took it, just outside.
proc repeater_move {name x y} {
    set inst [$::repeater_block findInst $name]
    if {$inst eq "NULL"} {
        error "repeaters: no instance $name to move"
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "repeaters: $name is [$inst getPlacementStatus], not PLACED"
    }
    $inst setLocation [expr {round($x * $::repeater_micron)}] [expr {round($y * $::repeater_micron)}]
    incr ::repeater_moves
}

proc repeater_net {name driver} {
    set net [$::repeater_block findNet $name]
    if {$net eq "NULL"} {
        error "repeaters: no net $name"
    }
    if {[$net isDoNotTouch]} {
        error "repeaters: net $name is dont_touch"
    }
    set term [repeater_term $driver]
    repeater_on_net $term $net $driver
    if {[$term getIoType] ne [expr {[string first / $driver] < 0 ? "INPUT" : "OUTPUT"}]} {
        error "repeaters: $driver does not drive $name"
    }
    set ::repeater_plan [dict create net $net driver $term cells {} loads {}]
}

proc repeater_cell {name master x y from} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "repeaters: no master $master"
    }
    if {[$::repeater_block findInst $name] ne "NULL"} {
        error "repeaters: instance $name exists already"
    }
    if {$from ne "driver" && ![dict exists $::repeater_plan cells $from]} {
        error "repeaters: $name follows $from, which the plan has not made"
    }
    dict set ::repeater_plan cells $name [list $cell $x $y $from]
}

proc repeater_load {pin_name from} {
    set term [repeater_term $pin_name]
    repeater_on_net $term [dict get $::repeater_plan net] $pin_name
    dict lappend ::repeater_plan loads [list $term $from $pin_name]
}

proc repeater_port {pin_name from} {
    repeater_load $pin_name $from
}

# ----------------------------------------------------------------------------
# Application
# ----------------------------------------------------------------------------
# The segment that holds a port or a pin of a dont_touch cell (the SRAM pin
# drivers) keeps the original net, because neither may change its net; every
# other segment gets a new net named after the repeater that drives it.
proc repeater_apply {} {
    set net    [dict get $::repeater_plan net]
    set driver [dict get $::repeater_plan driver]
    set cells  [dict get $::repeater_plan cells]
    set loads  [dict get $::repeater_plan loads]

    set named [list $driver]
    foreach load $loads {
        lappend named [lindex $load 0]
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {[lsearch -exact $named $term] < 0} {
            set pin [expr {[string match *dbITerm $term] ?
                "[[$term getInst] getName]/[[$term getMTerm] getName]" : [$term getName]}]
            error "repeaters: net [$net getName] holds $pin, which the plan does not name"
        }
    }

    set keeper driver
    foreach load $loads {
        lassign $load term from pin_name
        if {$from eq "driver" || $from eq $keeper} {
            continue
        }
        if {[string match *dbBTerm $term] || [[$term getInst] isDoNotTouch]} {
            if {$keeper ne "driver"} {
                error "repeaters: net [$net getName] has fixed pins behind $keeper and $from"
            }
            set keeper $from
        }
    }
    if {$keeper ne "driver" && [string match *dbITerm $driver] && [[$driver getInst] isDoNotTouch]} {
        error "repeaters: net [$net getName] has fixed pins at both ends"
    }

    set segment(driver) $net
    if {$keeper ne "driver"} {
        set segment(driver) [odb::dbNet_create $::repeater_block "[lindex [dict keys $cells] 0]_in"]
        if {$segment(driver) eq "NULL"} {
            error "repeaters: net [lindex [dict keys $cells] 0]_in exists already"
        }
        $driver disconnect
        $driver connect $segment(driver)
    }
    dict for {name entry} $cells {
        lassign $entry master x y from
        set inst [odb::dbInst_create $::repeater_block $master $name]
        if {$name eq $keeper} {
            set segment($name) $net
        } else {
            set segment($name) [odb::dbNet_create $::repeater_block ${name}_out]
            if {$segment($name) eq "NULL"} {
                error "repeaters: net ${name}_out exists already"
            }
        }
        [$inst findITerm A] connect $segment($from)
        [$inst findITerm X] connect $segment($name)
        set half_x [expr {[$master getWidth] / 2}]
        set half_y [expr {[$master getHeight] / 2}]
        set at_x [expr {min(max(round($x * $::repeater_micron) - $half_x, [$::repeater_core xMin]),
                            [$::repeater_core xMax] - 2 * $half_x)}]
        set at_y [expr {min(max(round($y * $::repeater_micron) - $half_y, [$::repeater_core yMin]),
                            [$::repeater_core yMax] - 2 * $half_y)}]
        $inst setLocation $at_x $at_y
        $inst setPlacementStatus PLACED
        incr ::repeater_count
    }
    foreach load $loads {
        lassign $load term from
        if {[$term getNet] ne $segment($from)} {
            $term disconnect
            $term connect $segment($from)
        }
    }
    incr ::repeater_nets
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
source $::env(FLOW_OUT)/repeaters_plan.tcl
puts "repeaters: $repeater_count planned repeaters on $repeater_nets nets, $repeater_moves cells set out of blocks"
