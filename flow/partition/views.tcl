# ============================================================================
# views.tcl
# LEF abstract or one corner's Liberty of the partition
# ============================================================================

source flow/scripts/read_design.tcl

set view $::env(VIEW)
set folder $::env(FLOW_OUT)/views
file mkdir $folder

if {$view eq "lef"} {
    # Every layer that the partition uses is closed to the top's routes.
    write_abstract_lef -bloat_occupied_layers $folder/$::env(TOP).lef
} else {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FLOW_OUT)/views_$view.spef
    read_spef $::env(FLOW_OUT)/views_$view.spef
    report_clock_latency -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name $::env(TOP)_$view $folder/$::env(TOP)_$view.lib
}
