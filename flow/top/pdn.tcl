# ============================================================================
# pdn.tcl
# Top power grid over channels, banks and partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------
# Core grid
define_pdn_grid -name top
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
lassign $met4_straps strap_width strap_pitch strap_offset
add_pdn_stripe -grid top -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Bank rings
define_pdn_grid -name banks -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo $halo(bank) -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

# Partition supply pins
define_pdn_grid -name partitions -macro -cells cla_partition -halo $halo(partition) -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The supply pins are the ends of the met5 straps in the west and east
# margins and of the met4 straps, run on to the die edge, in the south one.
proc add_feed {bterm layer x1 y1 x2 y2} {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq $met5 && [$box getDX] > [$box getDY]} {
                if {[$box xMin] <= [$die xMin]} {
                    add_feed $bterm $met5 [$box xMin] [$box yMin] [$core xMin] [$box yMax]
                }
                if {[$box xMax] >= [$die xMax]} {
                    add_feed $bterm $met5 [$core xMax] [$box yMin] [$box xMax] [$box yMax]
                }
            } elseif {$layer eq $met4 && [$box getDY] > [$box getDX] && [$box yMin] <= $reach} {
                odb::dbSBox_create $swire $met4 [$box xMin] [$die yMin] [$box xMax] [$box yMin] STRIPE
                add_feed $bterm $met4 [$box xMin] [$die yMin] [$box xMax] [$box yMin]
            }
        }
    }
}
