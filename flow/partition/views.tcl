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
    estimate_parasitics -placement
    write_timing_model -library_name $::env(TOP)_$view $folder/$::env(TOP)_$view.lib
}
