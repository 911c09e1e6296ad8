# ============================================================================
# check_handoff.tcl
# One level of the hand-off set read as a chip flow would
# ============================================================================

set folder $::env(HANDOFF_SET)
set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

proc verdict {passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $::level $::corner: $text"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_KIT_LEF) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_KIT_LIBERTY) {
    read_liberty $lib
}

# The top sees its partitions by their views in the set.
if {$level eq "cla_top"} {
    read_lef $folder/cla_partition.lef
    read_liberty $folder/cla_partition_$corner.lib
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_$corner.spef

# Drivers without parasitics count only where they drive a load: unused macro
# outputs, dummy clock loads and tie cells have no wire to time.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name] || [set pin [get_pins -quiet $name]] eq ""} {
        continue
    }
    if {[string match *__conb_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    verdict 0 "cannot read the parasitic annotation report"
} else {
    verdict [expr {![llength $unannotated]}] "parasitics on every driver with a load\
        ($drivers drivers without, [llength $unannotated] of them with a load[expr {[llength $unannotated] ? ": [lrange $unannotated 0 4]" : ""}])"
}

# ----------------------------------------------------------------------------
# Constraints and timing
# ----------------------------------------------------------------------------
if {$level eq "cla_top"} {
    set mode $::env(HANDOFF_MODE)
    read_sdc $folder/cla_top_${mode}_$corner.sdc
    check_setup -verbose
    foreach {check min_max} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
        verdict [expr {$slack >= 0}] "mode $mode, worst $check slack [format %.3f $slack] ns"
    }
    foreach min_max {max min} {
        report_checks -path_delay $min_max -group_path_count 1 -format full_clock_expanded -digits 3
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The signal pins of the LEF abstract and of the Liberty view must be the
# netlist's ports, bit for bit.
read_lef $folder/$level.lef
read_liberty $folder/${level}_$corner.lib

proc absent {names among} {
    set found {}
    foreach name $names {
        if {$name ni $among} {
            lappend found $name
        }
    }
    return $found
}

set ports [lmap port [get_ports *] { get_full_name $port }]

set lef_pins {}
set master [[ord::get_db] findMaster $level]
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
}

# A bus is listed beside its bits, so it is left out.
set names [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] { get_name $pin }]
set lib_pins {}
foreach name $names {
    if {[lsearch -exact [lmap other $names { string first "$name\[" $other }] 0] < 0} {
        lappend lib_pins $name
    }
}

foreach {view pins} [list "LEF abstract" $lef_pins "Liberty view" $lib_pins] {
    set missing [absent $ports $pins]
    set extra [absent $pins $ports]
    verdict [expr {[llength $pins] && ![llength $missing] && ![llength $extra]}] \
        "$view has [llength $pins] signal pins for [llength $ports] ports\
        ([llength $missing] missing[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}],\
        [llength $extra] extra[expr {[llength $extra] ? ": [lrange $extra 0 4]" : ""}])"
}
