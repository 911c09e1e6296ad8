# ============================================================================
# read_design.tcl
# Libraries, design and constraints for a layout stage
# ============================================================================

set_thread_count $::env(PNR_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(STAGE_DB)]} {
    read_db $::env(STAGE_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Keep what reading the constraints prints, so that the stage checks can fail
# on a name that matches nothing.
with_output_to_variable sdc_log {
    read_sdc $::env(SDC)
}
puts -nonewline $sdc_log

source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
