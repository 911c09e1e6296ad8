# ============================================================================
# timing.tcl
# ECO timing of one mode at both corners
# ============================================================================

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBERTY_FAST) {
    read_liberty -corner fast $lib
}
read_def $::env(ECO_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
set_propagated_clock [all_clocks]

# A tighter slew bound, as the top's repair stage holds for sign-off's
# extraction
if {[info exists ::env(ECO_MAX_SLEW)]} {
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Maximum RC at the slow corner, minimum RC at the fast one.
if {[info exists ::env(ECO_RULES_MAX)]} {
    set basis extracted
    foreach {corner rules} [list slow $::env(ECO_RULES_MAX) fast $::env(ECO_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(ECO_REPORT)_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_REPORT)_$corner.spef
    }
} else {
    set basis estimates
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set stream [open $::env(ECO_ENDPOINTS)]
set endpoints [split [string trim [read $stream]] "\n"]
close $stream
set pins {}
foreach endpoint $endpoints {
    set pattern [string map {[ \\[ ] \\]} $endpoint]
    if {[string first / $endpoint] < 0} {
        lappend pins {*}[get_ports -quiet $pattern]
    } else {
        lappend pins {*}[get_pins -quiet $pattern]
    }
}
if {[llength $endpoints] && [llength $pins] != [llength $endpoints]} {
    error "timing: [llength $endpoints] endpoints listed, [llength $pins] found"
}

proc worst {text} {
    set found {}
    foreach {match value} [regexp -all -inline -- {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        lappend found $value
    }
    if {[llength $found] == 0} {
        return ""
    }
    tcl::mathfunc::min {*}$found
}

set report [open $::env(ECO_REPORT).rpt w]
set failures 0
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text {
            report_checks -path_delay $delay -corner $corner -group_path_count 1 -digits 3
        }
        set design [worst $text]
        set patch ""
        if {[llength $pins]} {
            with_output_to_variable text {
                report_checks -to $pins -path_delay $delay -corner $corner -group_path_count [llength $pins] \
                    -endpoint_path_count 1 -format full_clock_expanded -digits 3
            }
            puts $report $text
            set patch [worst $text]
        }
        puts "timing: $::env(ECO_MODE) $corner $check on $basis, design [expr {$design eq {} ? {none} : $design}] ns,\
              changed endpoints [expr {$patch eq {} ? {none} : $patch}] ns"
        # On placement estimates every routed wire of the base is estimated
        # too, so only the changed endpoints are judged there.
        set judged [expr {$basis eq "extracted" && ($design eq "" || $design < 0)}]
        if {$judged || ($patch ne "" && $patch < 0)} {
            puts "timing: FAIL $::env(ECO_MODE) $corner $check on $basis"
            incr failures
        }
    }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout on the changed nets
# ----------------------------------------------------------------------------
set stream [open $::env(ECO_NETS)]
set changed_pins {}
foreach name [split [string trim [read $stream]] "\n"] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set changed_pins [get_full_name $pin] 1
        }
    }
}
close $stream
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
puts $report $text
set limits 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $changed_pins $pin]} {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        set net [expr {$object eq "" ? "" : [get_full_name [get_nets -of_objects $object]]}]
        puts "timing: FAIL $::env(ECO_MODE) limit on $basis at $pin on net {$net}: [string trim $line]"
        incr limits
    }
}
puts "timing: $::env(ECO_MODE) slew, load and fanout on $basis, [dict size $changed_pins] pins of changed nets, $limits over"
incr failures $limits

close $report
if {$failures} {
    error "timing: $failures checks miss"
}
