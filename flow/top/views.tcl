# ============================================================================
# views.tcl
# LEF abstract or one corner's Liberty of the top
# ============================================================================

# Stop on a second corner: the fast view would get the slow corner's clock
# to output and hide hold misses at the chip.
if {[info exists ::env(LIBERTY_FAST)]} {
    error "views.tcl: one corner for each session, but LIBERTY_FAST is set"
}

source flow/scripts/read_design.tcl

set view $::env(VIEW)
set folder $::env(FLOW_OUT)/views
file mkdir $folder

if {$view eq "lef"} {
    # Every layer that the top uses is closed to the chip's routes.
    write_abstract_lef -bloat_occupied_layers $folder/$::env(TOP).lef
} else {
    # Routed parasitics of the corner
    set_propagated_clock [all_clocks]
    set spef $::env(FLOW_OUT)/views_$view.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef

    # Timing of the view
    report_clock_latency -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name $::env(TOP)_$view $folder/$::env(TOP)_$view.lib
}
