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

