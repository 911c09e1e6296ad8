# ============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} [$master getName] -> prefix kind]} {
        continue
    }
    set twin [$db findMaster ${prefix}s$kind]
    if {$twin eq "NULL"} {
        error "scan_swap: [$master getName] has no scan twin"
    }

    # Same place, same nets; the scan data input takes the flop's own output
    # until the chains are stitched.
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}__q"]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
    [$scan findITerm SCE] connect $scan_enable
    if {[$inst isPlaced]} {
        $scan setOrient [$inst getOrient]
        $scan setLocation {*}[$inst getLocation]
        $scan setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan_swap: $swapped flops replaced by their scan twins"
