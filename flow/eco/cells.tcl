# ============================================================================
# cells.tcl
# New cells and connections on the released routed database
# ============================================================================

source flow/scripts/read_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Rows give N or FS, which odb calls R0 and MX
proc eco_place_cell {name master x y orient} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "cells: no master $master for $name"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "cells: $name is already an instance"
    }
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $inst setPlacementStatus PLACED
}

proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set before [cell_places]
source $::env(ECO_EDITS)
global_connect
set after [cell_places]

# Every base cell keeps its master, place and orientation; only the named
# filler goes.
set removed {}
set faults 0
dict for {name place} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    } elseif {[dict get $after $name] ne $place} {
        puts "cells: base cell $name changed from {$place} to {[dict get $after $name]}"
        incr faults
    }
}
foreach name $removed {
    if {![string match sky130_fd_sc_hd__fill_* [lindex [dict get $before $name] 0]] &&
        ![string match sky130_fd_sc_hd__decap_* [lindex [dict get $before $name] 0]]} {
        puts "cells: base cell $name was removed"
        incr faults
    }
}
set added [expr {[dict size $after] - [dict size $before] + [llength $removed]}]

# Supplies of the new cells
foreach name $eco_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "cells: $name/[[$iterm getMTerm] getName] has no supply"
            incr faults
        }
    }
}
if {$faults} {
    error "cells: $faults faults in the edits"
}
puts "cells: [llength $eco_cells] cells and [expr {$added - [llength $eco_cells]}] fillers added,\
    [llength $removed] fillers removed"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Their old wires go, so that the router lays them again.
set stream [open $::env(ECO_NETS) w]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "cells: changed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $stream $name
}
close $stream
set stream [open $::env(ECO_CELLS) w]
foreach name $eco_cells {
    puts $stream $name
}
close $stream
puts "cells: [llength $eco_nets] changed nets"

write_db $::env(ECO_OUT)/patched.odb
write_def $::env(ECO_OUT)/patched.def
