# ============================================================================
# read_flat.tcl
# Flat link of top and partitions for one corner
# ============================================================================

set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set out      $::env(CHECK_OUT)
set verdicts {}
set database {}
file mkdir $out

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
proc verdict {passed text} {
    set line "[expr {$passed ? "PASS" : "FAIL"}] $text"
    lappend ::verdicts $line
    puts $line
}

proc failed {} {
    expr {[lsearch -glob $::verdicts "FAIL *"] >= 0}
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# A file of the database, with its time, for the report
proc database_file {role path} {
    if {![file isfile $path]} {
        return 0
    }
    set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M"]
    set source ""
    if {[file isfile $path.source]} {
        set source " ([string trim [read [set channel [open $path.source]]]])"
        close $channel
    }
    lappend ::database [format "%-22s %s, %s%s" $role $path $stamp $source]
    return 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
read_liberty $::env(CHECK_CELL_LIB)
read_liberty $::env(CHECK_SRAM_LIB)

set linked 1
foreach {role path} [list "partition netlist" $::env(CHECK_PARTITION_NETLIST) "top netlist" $::env(CHECK_TOP_NETLIST)] {
    if {![database_file $role $path]} {
        verdict 0 "$mode $corner: no $role $path"
        set linked 0
    }
}
if {!$linked} {
    exit 1
}

# Fill and tap cells have no Liberty and link as empty boxes.
read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design cla_top

set partitions {}
foreach cell [get_cells u_partition_*] {
    if {[get_property $cell ref_name] eq "cla_partition"} {
        lappend partitions [get_full_name $cell]
    }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
    verdict 0 "$mode $corner: [llength $partitions] partition instances linked, expected 4"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A name of the parasitics that the netlist lacks means that the two come
# from different layouts.
proc read_parasitics {level path args} {
    set where [expr {[llength $args] ? " in [lindex $args end]" : ""}]
    sta::redirect_string_begin
    set code [catch {read_spef {*}$args $path} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$code} {
        verdict 0 "$::mode $::corner: parasitics of $level$where not read: $result"
        return
    }
    set strangers [regexp -all -line {^Warning.* (not found|not connected to net)} $messages]
    verdict [expr {$strangers == 0}] "$::mode $::corner: parasitics of $level$where match the netlist ($strangers names without)"
}

set annotated 1
if {[database_file "top parasitics" $::env(CHECK_TOP_SPEF)]} {
    read_parasitics cla_top $::env(CHECK_TOP_SPEF)
} else {
    verdict 0 "$mode $corner: no parasitics of the top ($::env(CHECK_TOP_SPEF)), its wires are not timed"
    set annotated 0
}
if {[database_file "partition parasitics" $::env(CHECK_PARTITION_SPEF)]} {
    foreach instance $partitions {
        read_parasitics cla_partition $::env(CHECK_PARTITION_SPEF) -path $instance
    }
} else {
    verdict 0 "$mode $corner: no parasitics of the partition ($::env(CHECK_PARTITION_SPEF)), its wires are not timed"
    set annotated 0
}

# Drivers without parasitics count only where they drive a load. The macros'
# unused dout0 pins, dummy clock loads and tie cells have no wire to time.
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
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {$annotated} {
    verdict [expr {![llength $unannotated]}] \
        "$mode $corner: parasitics on every net with a load ([llength $unannotated] without[expr {[llength $unannotated] ? ", [lrange $unannotated 0 4]" : ""}])"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets of the committed constraints count from the mean clock
# arrival, which needs the built tree.
set ::clock_tree_built 1
if {![database_file "constraints" $::env(CHECK_SDC)]} {
    verdict 0 "$mode $corner: no constraints $::env(CHECK_SDC)"
    exit 1
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A port load set after the parasitics is timed without them, so the top's
# parasitics are read once more.
if {[file isfile $::env(CHECK_TOP_SPEF)]} {
    read_spef $::env(CHECK_TOP_SPEF)
}
