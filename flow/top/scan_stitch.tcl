# ============================================================================
# scan_stitch.tcl
# Top flops into chains ahead of partition 0
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set mux_cell sky130_fd_sc_hd__mux2_2
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> i]} {
        lappend chains $i
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    error "scan_stitch: no scan_in ports"
}

# Each chain enters partition 0 on the pin that scan_in drives in the RTL.
set head_partition ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cla_partition" && [regexp {partition\D*0$} [$inst getName]]} {
        set head_partition $inst
    }
}
if {$head_partition eq ""} {
    error "scan_stitch: partition 0 not found"
}
foreach i $chains {
    set source($i) [[$block findBTerm "scan_in\[$i\]"] getNet]
    set entry($i) [$head_partition findITerm "scan_in\[$i\]"]
    if {[$entry($i) getNet] ne $source($i)} {
        error "scan_stitch: scan_in\[$i\] does not reach [$head_partition getName] directly"
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Chains take bands of equal flop count from south to north, and each runs
# back and forth across the die in strips of 50 um.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set count [llength $chains]
set strip [expr {round(50.0 * $micron)}]

foreach i $chains {
    set first [expr {$total * $i / $count}]
    set last [expr {$total * ($i + 1) / $count - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set band [expr {$y / $strip}]
        lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set order($i) [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
foreach i $chains {
    set previous $source($i)
    foreach inst $order($i) {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    # In functional mode partition 0 keeps the scan_in port that the RTL
    # gives it, so that only shift mode sees the top's flops in front of
    # it: a multiplexer on scan_en picks the end of the top's part of the
    # chain (A1) or the port (A0).
    lassign [$entry($i) getAvgXY] found x y
    if {!$found} {
        error "scan_stitch: no shape at [$head_partition getName]/scan_in\[$i\]"
    }
    set mux [odb::dbInst_create $block [$db findMaster $mux_cell] scan_entry_mux_$i]
    set entry_net [odb::dbNet_create $block scan_entry_$i]
    [$mux findITerm A0] connect $source($i)
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $scan_enable
    [$mux findITerm X] connect $entry_net
    $mux setLocation [expr {$x - round(10.0 * $micron)}] $y
    $mux setPlacementStatus PLACED
    $entry($i) disconnect
    $entry($i) connect $entry_net
    puts "scan_stitch: chain $i holds [llength $order($i)] top flops ahead of [$head_partition getName]"
}
