# ============================================================================
# pins.tcl
# Top pin sides, regions and layers
# ============================================================================

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc middle {box axis share} {
    lassign $box x1 y1 x2 y2
    if {$axis eq "x"} {
        set lo $x1
        set hi $x2
    } else {
        set lo $y1
        set hi $y2
    }
    set margin [expr {($hi - $lo) * (1.0 - $share) / 2.0}]
    return [format "%.2f-%.2f" [expr {$lo + $margin}] [expr {$hi - $margin}]]
}

# Clock at the south center
lassign $die_area die_x1 die_y1 die_x2 die_y2
set pitch_m4 [expr {[[[ord::get_db_tech] findLayer met4] getPitchX] / 1000.0}]
set clk_x [expr {(round(($die_x1 + $die_x2) / 2.0 / $pitch_m4 - 0.5) + 0.5) * $pitch_m4}]
place_pin -pin_name clk -layer met4 -location [list $clk_x [expr {$die_y1 + 1.0}]] -pin_size {0.3 2.0}

# Camera stream at the west write channel
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:[middle $region(write_middle) y 0.5]
set_io_pin_constraint -pin_names [port_names s_axis_*] -group -order

# Result stream at the east write channel
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:[middle $region(write_middle) y 0.5]
set_io_pin_constraint -pin_names [port_names m_axis_*] -group -order

# Reset and scan inputs below the spine
set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_in*}] \
    -region bottom:[middle $region(spine) x 0.6]

# The chains leave the east partition at the north-east corner on the falling
# edge, so their outputs take the east end of the south edge, below the east
# port-0 channel, to keep that half cycle across the die short.
lassign $region(port0_east) east_x1 east_y1 east_x2 east_y2
set_io_pin_constraint -pin_names [port_names scan_out*] -region bottom:[format "%.2f-%.2f" $east_x1 $east_x2]

# South pins keep clear of the clk pin and of the met4 strap ends that the
# grid runs on to the die edge, so that the router can reach every pin.
set exclude [list -exclude bottom:[format "%.2f-%.2f" [expr {$clk_x - 10}] [expr {$clk_x + 10}]]]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_bottom [[$block getDieArea] yMin]
foreach name {VPWR VGND} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box yMin] <= $die_bottom} {
                lappend exclude -exclude bottom:[format "%.2f-%.2f" \
                    [expr {[$box xMin] / double($micron) - 1.0}] [expr {[$box xMax] / double($micron) + 1.0}]]
            }
        }
    }
}

place_pins -hor_layers met3 -ver_layers met4 -corner_avoidance 30 {*}$exclude
