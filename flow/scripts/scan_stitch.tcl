# ============================================================================
# scan_stitch.tcl
# Stitch the scan flops into chains by location
# ============================================================================

set block [ord::get_db_block]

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
set count [llength $chains]
if {$count == 0} {
    error "scan_stitch: no scan_in ports"
}

foreach i $chains {
    set source($i) [[$block findBTerm "scan_in\[$i\]"] getNet]
    set sink_net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set lockup($i) ""
    foreach iterm [$sink_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set lockup($i) [$iterm getInst]
        }
    }
    if {$lockup($i) eq "" || ![string match *dlxtn* [[$lockup($i) getMaster] getName]]} {
        error "scan_stitch: scan_out\[$i\] is not driven by a lockup latch"
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain takes one band of the core height, equal in flop count, and runs
# from west to east through it in strips, turning at each strip's end.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set strip [expr {round(20.0 * [$block getDbUnitsPerMicron])}]

foreach i $chains {
    set first [expr {$total * $i / $count}]
    set last [expr {$total * ($i + 1) / $count - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set column [expr {$x / $strip}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $along]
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
    set data [$lockup($i) findITerm D]
    $data disconnect
    $data connect $previous
    puts "scan_stitch: chain $i holds [llength $order($i)] flops"
}
