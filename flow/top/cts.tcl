# ============================================================================
# cts.tcl
# Top clock trunk, taps, balanced branches and repair
# ============================================================================

source flow/scripts/read_design.tcl
source $::env(FLOW_OUT)/floorplan_plan.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------
set trunk_cell      sky130_fd_sc_hd__buf_16
set tap_cell        sky130_fd_sc_hd__clkbuf_16
set trunk_step      600.0
set group_tile      300.0
set tap_reach       400.0
set group_reach     700.0
set taps_per_driver 6
set read_reach      600.0
set read_load       16
set leaf_target     4.85
set leaf_floor      4.78
set read_target     4.62
set partition_max   3.60
set partition_guard 0.06
set tolerance       0.03
set rounds          4

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
set partition_sinks {}
set macro_sinks {}
set register_sinks {}
set gate_sinks {}
# The SRAM clock pins stand behind their own drivers from the placement on:
# the first stage's input is the sink, and the pin is the leaf.
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "cla_partition"} {
        lappend partition_sinks $iterm
    } elseif {[$master isBlock]} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin driver"
    } elseif {[regexp {^sram_pre_u_bank_[0-9]+_clk[01]$} [[$iterm getInst] getName]]} {
        lappend macro_sinks $iterm
    } elseif {[string match *dlclkp* [$master getName]]} {
        lappend gate_sinks $iterm
    } else {
        lappend register_sinks $iterm
    }
}
puts "cts: [llength $partition_sinks] partition pins, [llength $macro_sinks] SRAM pins,\
      [llength $register_sinks] registers, [llength $gate_sinks] clock gates"

# ----------------------------------------------------------------------------
# Cell and net helpers
# ----------------------------------------------------------------------------
source flow/top/clock_chain.tcl

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
}


# Buffers in series from one point to another, no gap over the step, with
# the first at the start unless the input already drives from there. Gives
# {net x y} of every buffer.
proc add_trunk {name input from to {first 0} {step ""}} {
    if {$step eq ""} {
        set step $::trunk_step
    }
    lassign $from x1 y1
    lassign $to x2 y2
    set count [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $step)))}]
    set nodes {}
    set net $input
    for {set k $first} {$k <= $count} {incr k} {
        set x [expr {$x1 + ($x2 - $x1) * $k / double($count)}]
        set y [expr {$y1 + ($y2 - $y1) * $k / double($count)}]
        set net [add_clock_cell $::trunk_cell ${name}_$k $net $x $y]
        lappend nodes [list $net $x $y]
    }
    return $nodes
}

proc nearest_node {nodes x y} {
    set best ""
    foreach node $nodes {
        lassign $node net nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk runs from the clk pin up the spine into C1, then west and east
# along C1 as an H to the four partition pins, so that the partitions share
# every cell but their last two levels.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [lindex [$clock_pin getBoxes] 0]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
lassign $core_area core_x1 core_y1 core_x2 core_y2
lassign $region(c1) c1_x1 c1_y1 c1_x2 c1_y2
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]

set partition_xy {}
foreach iterm $partition_sinks {
    lappend partition_xy [list $iterm {*}[iterm_xy $iterm]]
}
set partition_xy [lsort -real -index 1 $partition_xy]
set pin_y [lindex $partition_xy 0 2]
set trunk_y [expr {$pin_y - 60.0}]

set spine [add_trunk clk_spine $clock_net [list $trunk_x [expr {$core_y1 + 2 * $row_height}]] \
    [list $trunk_x $trunk_y]]
set spine_top [lindex $spine end 0]
set nodes $spine

set west_x [expr {([lindex $partition_xy 0 1] + [lindex $partition_xy 1 1]) / 2.0}]
set east_x [expr {([lindex $partition_xy 2 1] + [lindex $partition_xy 3 1]) / 2.0}]
set west [add_trunk clk_c1_west $spine_top [list $trunk_x $trunk_y] [list $west_x $trunk_y] 1]
set east [add_trunk clk_c1_east $spine_top [list $trunk_x $trunk_y] [list $east_x $trunk_y] 1]
lappend nodes {*}$west {*}$east

# Taps hang on drivers of their own beside each trunk buffer, a few taps to
# a driver. The drivers of a node share one root, so every trunk buffer
# carries the same load whatever its taps, and the H stays balanced.
proc tap_feed {node} {
    lassign $node net x y
    set name [[[$net getFirstOutput] getInst] getName]
    if {![info exists ::tap_roots($name)]} {
        set ::tap_roots($name) [add_clock_cell $::tap_cell ${name}_taps $net $x $y]
    }
    if {![info exists ::tap_drivers($name)] || [lindex $::tap_drivers($name) 1] >= $::taps_per_driver} {
        set count [expr {[info exists ::tap_drivers($name)] ? [lindex $::tap_drivers($name) 2] + 1 : 0}]
        set ::tap_drivers($name) [list [add_clock_cell $::tap_cell ${name}_taps$count $::tap_roots($name) $x $y] \
            0 $count]
    }
    lassign $::tap_drivers($name) driver used count
    set ::tap_drivers($name) [list $driver [expr {$used + 1}] $count]
    return $driver
}

set branch_heads [list [lindex $west end 0] [lindex $west end 0] [lindex $east end 0] [lindex $east end 0]]
set branch_x [list $west_x $west_x $east_x $east_x]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every tap is one buffer whose input can later take a chain of delay cells:
# tap(NAME) holds {tap buffer, feeding net, kind, leaf pins}.
array set tap {}

foreach entry $partition_xy head $branch_heads x_from $branch_x {
    lassign $entry iterm x y
    set name [[$iterm getInst] getName]
    set path [add_trunk clk_${name}_branch $head [list $x_from $trunk_y] [list $x $trunk_y] 1]
    set feed [lindex $path end 0]
    set net [add_clock_cell $tap_cell clk_${name}_tap $feed $x [expr {$y - 3 * $row_height}]]
    move_sinks [list $iterm] $net
    set tap($name) [list [$block findInst clk_${name}_tap] $feed partition [list "$name/[[$iterm getMTerm] getName]"]]
}

# Each clk0 pin hangs on its own tap at the nearest trunk node, with a
# buffered wire out to the pin. Each clk1 pin joins the tree of its bank's
# read registers.
set read_sinks {}
foreach iterm $macro_sinks {
    regexp {^sram_pre_(u_bank_[0-9]+)_(clk[01])$} [[$iterm getInst] getName] -> bank pin
    set name ${bank}_$pin
    if {$pin eq "clk1"} {
        dict set read_sinks $bank $iterm
        continue
    }
    lassign [iterm_xy $iterm] x y
    set node [nearest_node $nodes $x $y]
    lassign $node trunk node_x node_y
    set feed [tap_feed $node]
    set net [add_clock_cell $tap_cell clk_${name}_tap $feed $node_x $node_y]
    set path [add_trunk clk_${name}_wire $net [list $node_x $node_y] [list $x $y] 1 $tap_reach]
    move_sinks [list $iterm] [lindex $path end 0]
    set tap($name) [list [$block findInst clk_${name}_tap] $feed macro [list "$bank.u_sram.u_macro/$pin"]]
}

# Halves a set of points {item x y} across its wider side until no part
# holds more than the limit or spans more than the reach.
proc split_points {points limit reach} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $reach)} {
        return [list $points]
    }
    set ranked [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $ranked] / 2}]
    return [concat [split_points [lrange $ranked 0 [expr {$half - 1}]] $limit $reach] \
        [split_points [lrange $ranked $half end] $limit $reach]]
}

proc split_near {iterms limit reach} {
    set parts [split_points [lmap iterm $iterms {list $iterm {*}[iterm_xy $iterm]}] $limit $reach]
    lmap part $parts {lmap point $part {lindex $point 0}}
}

# A bank's read registers hang on two drivers side by side, 16 registers
# each, fed by one net. With all 32 and the branch to clk1 on one clkbuf_16,
# the registers' clock slew was 196 ps at the typical corner, over the
# sign-off's 150 ps.
# The clk1 pin follows the driver nearest it through its own pin driver at
# the macro's edge, on a branch of the driver's own net. The two clock paths
# then part only at that driver's output, and the clk1 pin comes after its
# registers by the delay of the pin driver and a few picoseconds of wire, at
# both corners. With the first stage beside the driver, driving the 330 um
# to the pin, clk1 came 0.39 ns after its registers at the slow corner.
proc add_read_cluster {bank net node_x node_y x y iterms} {
    set feed [lindex [add_trunk clk_${bank}_read_wire $net [list $node_x $node_y] [list $x $y] 1 \
        $::tap_reach] end 0]
    set iterm [dict get $::read_sinks $bank]
    lassign [iterm_xy $iterm] pin_x pin_y
    set nearest ""
    set d 0
    foreach part [split_near $iterms $::read_load $::read_reach] {
        set part_x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex [iterm_xy $item] 0}]] / [llength $part]}]
        set part_y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex [iterm_xy $item] 1}]] / [llength $part]}]
        set driver [add_clock_cell $::tap_cell clk_${bank}_read_driver$d $feed $part_x $part_y]
        move_sinks $part $driver
        set distance [expr {abs($pin_x - $part_x) + abs($pin_y - $part_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [list $driver $part_x $part_y]
            set nearest_distance $distance
        }
        incr d
    }
    lassign $nearest driver part_x part_y
    puts [format "cts: %s read cluster, %d drivers, clk1 %.0f um from the nearest" $bank $d $nearest_distance]
    move_sinks [list $iterm] $driver
}

# Registers are grouped by tiles of the core, and each clock gate is a group
# of its own, whose leaves are the registers behind it. Groups south of C1
# hang on the spine, whose nodes come before those of C1, so that no group
# there lands late with an empty chain. The read registers
# of each bank form a group of their own. Every group gets a tap at the
# nearest trunk node, a buffered wire to its center where that lies far
# off, and a tree of its own.
foreach iterm $register_sinks {
    if {[regexp {^(u_bank_[0-9]+)\.read_data} [[$iterm getInst] getName] -> bank]} {
        dict lappend groups ${bank}_read $iterm
        continue
    }
    lassign [iterm_xy $iterm] x y
    dict lappend groups registers_[expr {int(($x - $core_x1) / $group_tile)}]_[expr {int(($y - $core_y1) / $group_tile)}] $iterm
}
set gate_count 0
foreach iterm $gate_sinks {
    dict set groups gate_$gate_count [list $iterm]
    incr gate_count
}
set group_nets {}
dict for {name iterms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set leaves {}
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend leaves "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        } else {
            lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set count [llength $iterms]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set node [nearest_node [expr {$y < $c1_y1 ? $spine : $nodes}] $x $y]
    lassign $node trunk node_x node_y
    set feed [tap_feed $node]
    set net [add_clock_cell $tap_cell clk_${name}_tap $feed $node_x $node_y]
    set tap($name) [list [$block findInst clk_${name}_tap] $feed group $leaves]
    if {[regexp {^(u_bank_[0-9]+)_read$} $name -> bank]} {
        add_read_cluster $bank $net $node_x $node_y $x $y $iterms
        continue
    }
    if {abs($x - $node_x) + abs($y - $node_y) > $group_reach} {
        set net [lindex [add_trunk clk_${name}_wire $net [list $node_x $node_y] [list $x $y] 1 $tap_reach] end 0]
    }
    move_sinks $iterms $net
    lappend group_nets $net
}
puts "cts: [llength $nodes] trunk nodes, [array size tap] taps, [dict size $groups] register groups"

# The gates drive their registers without a tree of their own, which left
# slews of 0.86 ns at the slow corner: they take the stronger cell, and
# their outputs are built as trees too.
foreach iterm $gate_sinks {
    set gate [$iterm getInst]
    $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
    lappend group_nets [[$gate findITerm GCLK] getNet]
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Group trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $group_nets {$net getName}] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_propagated_clock [all_clocks]

global_connect
detailed_placement

# Spare flops are sinks like any other until the tree stands. From here on no
# repair may size them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [regexp {^sram_pre_u_bank_[0-9]+_clk[01]$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Latency figures
# ----------------------------------------------------------------------------
source flow/top/clock_report.tcl
set partition_late $partition_tree(slow,max)

# Late (slow corner, derated) arrival of the rising clock edge at a leaf;
# a partition pin adds its own tree.
proc leaf_latency {name} {
    set pin [sta::find_pin $name]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match u_partition_*/clk $name]} {
        set arrival [expr {$arrival + [interpolate $::partition_late [get_property $pin slew_max_rise]]}]
    }
    return $arrival
}

proc tap_latency {name} {
    set high ""
    set low ""
    foreach leaf [lindex $::tap($name) 3] {
        set time [leaf_latency $leaf]
        if {$high eq "" || $time > $high} {
            set high $time
        }
        if {$low eq "" || $time < $low} {
            set low $time
        }
    }
    return [list $low $high]
}

# A partition pin stays inside its own budget, even where its leaves then
# come a little before the top's. The read registers come first, so that
# their clk1 pins, which follow them, stay in the window.
proc tap_target {name} {
    switch [lindex $::tap($name) 2] {
        partition {
            set pin [sta::find_pin [lindex $::tap($name) 3 0]]
            set insertion [interpolate $::partition_late [get_property $pin slew_max_rise]]
            return [expr {min($::leaf_target, $::partition_max - $::partition_guard + $insertion)}]
        }
        default {
            if {[regexp {_read$} $name]} {
                return $::read_target
            }
            return $::leaf_target
        }
    }
}

global_connect
detailed_placement

proc corner_leaf {name corner} {
    lassign [corner_arrival $name $corner] early late
    if {[string match u_partition_*/clk $name]} {
        set slew [get_property [sta::find_pin $name] slew_max_rise]
        set late [expr {$late + [interpolate $::partition_tree($corner,max) $slew]}]
    }
    return $late
}

proc write_clock_report {path} {
    set report [open $path w]
    puts $report "# Clock latency, late edge with derate (ns), by tap; partitions count their Liberty insertion"
    puts $report [format "%-32s %-9s %6s %8s %8s %8s %8s" tap kind leaves slow_min slow_max fast_min fast_max]
    foreach name [lsort [array names ::tap]] {
        lassign $::tap($name) buffer feed kind leaves
        set line [format "%-32s %-9s %6d" $name $kind [llength $leaves]]
        foreach corner {slow fast} {
            set times [lmap leaf $leaves {corner_leaf $leaf $corner}]
            append line [format " %8.3f %8.3f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        puts $report $line
    }
    puts $report ""
    set margin [report_clock_figures $report]
    close $report
    return $margin
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each tap gets a chain of delay cells ahead of it, so that its latest leaf
# lands on the target and its earliest stays above the floor. The rounds
# measure the chain cells in place, and no change in a round is larger than
# half the largest change of the round before, so that they settle.
set cap 1e9
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    measure_cells

    set worst 0.0
    set cells 0
    set changed 0
    set largest 0.0
    foreach name [lsort [array names tap]] {
        lassign $tap($name) buffer feed kind
        lassign [tap_latency $name] low high
        set error [expr {[tap_target $name] - $high}]
        if {$kind eq "group" && ![regexp {_read$} $name]} {
            set error [expr {max($error, $leaf_floor - $low)}]
        }
        set worst [expr {max($worst, abs($error))}]
        if {![info exists chain_cells($name)]} {
            set chain_cells($name) {}
        }
        set chain [next_chain $name $error $tolerance $cap]
        if {$chain ne $chain_cells($name)} {
            puts [format "cts: round %d, tap %s misses %.3f ns, chain of %d cells now %d (%+.3f ns)" $round $name \
                $error [llength $chain_cells($name)] [llength $chain] $chain_change($name)]
            set largest [expr {max($largest, abs($chain_change($name)))}]
            incr cells [set_chain $name $chain]
            incr changed
        } elseif {abs($error) > $tolerance} {
            puts [format "cts: round %d, tap %s misses %.3f ns, chain of %d cells kept" $round $name $error \
                [llength $chain_cells($name)]]
        }
    }
    set cap [expr {$largest / 2.0}]
    puts "cts: balance round $round, worst miss [format %.3f $worst] ns, $changed chains set, $cells chain cells"
    global_connect
    detailed_placement

    # Placed clock cells stay put, so that a new chain does not move the
    # cells of another tap.
    foreach inst [$block getInsts] {
        if {[string match clk_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
    if {$changed == 0} {
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# The read registers' hold margin aims 0.06 ns beyond the check's 0.05: the
# flow read 1.4's margin within 2 ps of sign-off, and the ff margin of a
# clkinv_8 first stage came out at 0.10 ns.
estimate_parasitics -placement
size_clk1 0.11
write_clock_report $::env(FLOW_OUT)/cts_balance.rpt

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
with_output_to_variable tree_sdc_log {
    read_sdc $::env(SDC)
}
puts -nonewline $tree_sdc_log
append sdc_log $tree_sdc_log

estimate_parasitics -placement
foreach corner {slow fast} {
    puts "setup at $corner, tree built"
    report_check_types -max_delay -corner $corner -digits 3
    puts "hold at $corner, tree built"
    report_check_types -min_delay -corner $corner -digits 3
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set parasitics -placement
source flow/top/repair_limits.tcl
detailed_placement

# Setup margin: the sign-off floor plus the spread by which placement
# estimates read better than sign-off on the 1.3 top (95th percentile 0.45
# ns, on long nets into the write crossbar). Only failing paths are
# repaired. Hold takes the floor here and its spread at the ECO stage,
# where the wires are extracted.
estimate_parasitics -placement
setup_repair 0.70
hold_repair 0.10
detailed_placement
global_connect
check_placement

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set margin_worst [write_clock_report $::env(FLOW_OUT)/cts_clock.rpt]
puts "cts: read register margin at worst [format %.3f $margin_worst] ns"
set report [open $::env(FLOW_OUT)/cts_clock.rpt]
puts -nonewline [read $report]
close $report

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_skew -corner $corner -digits 3
    puts "setup at $corner"
    report_check_types -max_delay -corner $corner -digits 3
    puts "hold at $corner"
    report_check_types -min_delay -corner $corner -digits 3
}
report_tns -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT)/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(FLOW_OUT)/cts_timing.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/4_cts.odb
write_def $::env(FLOW_OUT)/4_cts.def
