# ============================================================================
# clone_gates.tcl
# Copies of each clock gate beside its register groups
# ============================================================================

# The caller sets gate_sinks (registers a copy drives at most) and
# gate_cell (the master of every gate and copy).
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_cell]

# Halve a group across its wider side until no part exceeds the limit.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set ranked [lsort -integer -index 1 [lmap iterm $sinks {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set half [expr {[llength $ranked] / 2}]
    set low [lmap item [lrange $ranked 0 [expr {$half - 1}]] {lindex $item 0}]
    set high [lmap item [lrange $ranked $half end] {lindex $item 0}]
    return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

proc group_center {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
foreach gate $gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not [lmap iterm [$output getITerms] {
        expr {[$iterm isOutputSignal] ? "" : $iterm}
    }] ""]
    set groups [split_sinks $sinks $gate_sinks]
    $gate swapMaster $gate_master

    # The gate keeps the first group, and each other group gets a copy with
    # the same clock, enable and test enable.
    $gate setLocation {*}[group_center [lindex $groups 0]]
    for {set k 1} {$k < [llength $groups]} {incr k} {
        set copy [odb::dbInst_create $block $gate_master "${name}_copy$k"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$k"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm [lindex $groups $k] {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[group_center [lindex $groups $k]]
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts "clone_gates: $name drives [llength $sinks] registers in [llength $groups] groups"
}
puts "clone_gates: $copies copies of [llength $gates] clock gates"
