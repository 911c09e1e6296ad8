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

# With LIBERTY_FAST, the stage times the slow and the fast corner together.
if {[info exists ::env(LIBERTY_FAST)]} {
    define_corners slow fast
    foreach lib $::env(LIBERTY) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBERTY_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIBERTY) {
        read_liberty $lib
    }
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
# Behind a built tree the port budgets count from the mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}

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
