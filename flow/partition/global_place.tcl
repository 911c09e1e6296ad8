# ============================================================================
# global_place.tcl
# Partition global placement with the columns in order
# ============================================================================

source flow/scripts/read_design.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Column registers keep their instance path. A gate joins the slab of the
# registers it feeds, unless it feeds several slabs.
set slab_columns 4
set member [dict create]
set columns 0
foreach inst [$block getInsts] {
    if {[regexp {column\\?\[([0-9]+)\\?\]} [$inst getName] -> j]} {
        dict set member $inst [expr {$j / $slab_columns}]
        set columns [expr {max($columns, $j + 1)}]
    }
}
if {$columns == 0} {
    error "place: no column instances found"
}
set slabs [expr {($columns + $slab_columns - 1) / $slab_columns}]

set registers [dict keys $member]
set seen [dict create]
foreach register $registers {
    set slab [dict get $member $register]
    set pending [list [$register findITerm D]]
    while {[llength $pending]} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set driver [$pin getInst]
            if {[$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE_N] ne "NULL" || [dict exists $member $driver]} {
                continue
            }
            if {[dict exists $seen $driver] && [dict get $seen $driver] in [list $slab -1]} {
                continue
            }
            dict set seen $driver [expr {[dict exists $seen $driver] ? -1 : $slab}]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
}
dict for {inst slab} $seen {
    if {$slab >= 0} {
        dict set member $inst $slab
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# One region a slab of columns, west to east, above a south strip that holds
# the port registers, the broadcast and the count tree.
set free_area 0.0
set column_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[dict exists $member $inst]} {
        set column_area [expr {$column_area + $area}]
    } else {
        set free_area [expr {$free_area + $area}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_height [expr {[$core yMax] - [$core yMin]}]
set strip_rows [expr {int(ceil($core_height / $row_height * $free_area / ($free_area + $column_area)))}]
set strip_top [expr {[$core yMin] + $strip_rows * $row_height}]
puts "place: $columns columns in $slabs slabs, [format %.0f $column_area] um2 in columns, [format %.0f $free_area] um2 in a south strip of $strip_rows rows"

for {set g 0} {$g < $slabs} {incr g} {
    set west [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * $g / $slabs}]
    set east [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * ($g + 1) / $slabs}]
    set region [odb::dbRegion_create $block "columns_$g"]
    odb::dbBox_create $region $west $strip_top $east [$core yMax]
    set group($g) [odb::dbGroup_create $region "columns_$g"]
}
dict for {inst slab} $member {
    $group($slab) addInst $inst
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density 0.65

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters along the columns in a north and a south row, and beside the port
# registers, the operation broadcast and the count tree. They are placed
# before the chains are stitched, so that their flops are scanned too.
set spare_mix {
    sky130_fd_sc_hd__sdfxtp_1        2
    sky130_fd_sc_hd__nand2_1         2
    sky130_fd_sc_hd__nor2_1          2
    sky130_fd_sc_hd__inv_2           2
    sky130_fd_sc_hd__a21oi_1         1
    sky130_fd_sc_hd__o21ai_1         1
    sky130_fd_sc_hd__mux2_1          1
    sky130_fd_sc_hd__xor2_1          1
    sky130_fd_sc_hd__buf_8           1
    sky130_fd_sc_hd__dlygate4sd3_1   1
    sky130_fd_sc_hd__clkdlybuf4s50_1 1
    sky130_fd_sc_hd__diode_2         1
}

set column_y [lsort -integer [lmap register $registers {lindex [$register getLocation] 1}]]
set column_middle [lindex $column_y [expr {[llength $column_y] / 2}]]
set north {}
set south {}
foreach register $registers {
    if {[lindex [$register getLocation] 1] >= $column_middle} {
        lappend north $register
    } else {
        lappend south $register
    }
}
foreach prefix {read_data xbar_wr_data operation u_popcount} {
    set unit_registers($prefix) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
        continue
    }
    foreach prefix [array names unit_registers] {
        if {[string match "${prefix}*" [$inst getName]]} {
            lappend unit_registers($prefix) $inst
        }
    }
}
# Column flops are clocked through the result registers' gate. On the root
# net or on the plane gate's net, 24 spare flops among the columns made the
# tree 0.2 to 0.3 ns deeper.
set root_clock [[$block findBTerm clk] getNet]
set result_clock [[[$block findInst u_result_gate.u_cell] findITerm GCLK] getNet]
set spare_groups [list \
    [list columns_north 6 $north                        $result_clock] \
    [list columns_south 6 $south                        $result_clock] \
    [list read_port     1 $unit_registers(read_data)    $root_clock] \
    [list write_port    1 $unit_registers(xbar_wr_data) $root_clock] \
    [list broadcast     1 $unit_registers(operation)    $root_clock] \
    [list count_tree    2 $unit_registers(u_popcount)   $root_clock]]
source flow/scripts/spares.tcl

source flow/scripts/scan_stitch.tcl
global_placement -incremental -density 0.65

# Remove the regions before repair, because a region that holds cells is
# closed to every other cell. They are needed only to order the columns.
foreach column_group [$block getGroups] {
    odb::dbGroup_destroy $column_group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Column order
# ----------------------------------------------------------------------------
# Mean place of each column's registers against its share of the core width
foreach register $registers {
    regexp {column\\?\[([0-9]+)\\?\]} [$register getName] -> j
    lappend placed($j) [lindex [$register getLocation] 0]
}
set worst 0.0
set previous -1.0
set reversed 0
for {set j 0} {$j < $columns} {incr j} {
    set mean [expr {[tcl::mathop::+ {*}$placed($j)] / double([llength $placed($j)])}]
    set wanted [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * ($j + 0.5) / $columns}]
    set worst [expr {max($worst, abs($mean - $wanted) / $micron)}]
    if {$mean < $previous} {
        incr reversed
    }
    set previous $mean
}
puts "place: column order within [format %.1f $worst] um of its share of the width, $reversed neighbours out of order"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/3_global_place.odb
write_def $::env(FLOW_OUT)/3_global_place.def

