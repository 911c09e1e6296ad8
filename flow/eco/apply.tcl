# ============================================================================
# apply.tcl
# Patch edits on the released routed database
# ============================================================================

source flow/scripts/read_design.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Spares and their tie nets carry dont_touch, which also refuses every
# connection change, so it is lifted for the edits and set again after.
set spare_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
set spare_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_*]
foreach name $spare_insts {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $spare_nets {
    [$block findNet $name] setDoNotTouch 0
}

# The plan's edits come first, and the diodes of an antenna round after.
set cells_before [llength [$block getInsts]]
foreach edits $::env(ECO_EDITS) {
    source $edits
}
if {[llength [$block getInsts]] != $cells_before} {
    error "apply: the edits added or removed cells"
}

foreach name $spare_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $spare_nets {
    if {[set net [$block findNet $name]] ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Their old wires go, so that the router lays them again.
set stream [open $::env(ECO_NETS) w]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "apply: changed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $stream $name
}
close $stream
puts "apply: [llength $eco_nets] changed nets"

write_db $::env(ECO_OUT)/patched.odb
write_def $::env(ECO_OUT)/patched.def
