# ============================================================================
# measure.tcl
# Endpoint slack of one corner to a table
# ============================================================================

source flow/scripts/read_design.tcl

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Reference pin of the port budgets
# ----------------------------------------------------------------------------
# The constraints pick the register nearest the mean clock arrival when they
# are read, which in a layout stage is before any parasitics. Both picks are
# printed, since every port slack counts from that register's clock.
proc reference_pin {} {
    set words [at_mean_arrival clk]
    set at [lsearch $words -reference_pin]
    expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}
}
set read_pin [reference_pin]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set basis $::env(MEASURE_PARASITICS)
switch -- $basis {
    estimates {
        estimate_parasitics -placement
    }
    extracted {
        extract_parasitics -ext_model_file $::env(MEASURE_RULES)
        write_spef $::env(MEASURE_OUT).spef
        read_spef $::env(MEASURE_OUT).spef
    }
    spef {
        read_spef $::env(MEASURE_SPEF)
    }
    default {
        error "measure: parasitics $basis is none of estimates, extracted, spef"
    }
}

set parasitic_pin [reference_pin]
puts "measure: port budgets count from $read_pin, nearest the mean on these parasitics is $parasitic_pin"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $::env(MEASURE_OUT).rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(MEASURE_OUT).rpt

# Unconstrained endpoints read as a huge slack and are left out.
set table [open $::env(MEASURE_OUT).tsv w]
puts $table "endpoint\tsetup_ns\thold_ns"
set rows 0
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {abs($setup) > 1e6 && abs($hold) > 1e6} {
        continue
    }
    puts $table [format "%s\t%s\t%s" [get_full_name $pin] \
        [expr {abs($setup) > 1e6 ? "" : [format %.4f $setup]}] \
        [expr {abs($hold) > 1e6 ? "" : [format %.4f $hold]}]]
    incr rows
}
close $table

puts [format "measure: %s on %s, %d endpoints, setup %.3f ns, hold %.3f ns" \
    [file tail $::env(STAGE_DB)] $basis $rows $worst_setup $worst_hold]
