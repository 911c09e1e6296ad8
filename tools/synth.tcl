# ============================================================================
# synth.tcl
# gatesyn synthesis script for one level
# ============================================================================

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)
file mkdir $out
file mkdir $out/stages

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEF) {
    read_lef $lef
}

# Only flops with a scan twin of the same pins are mapped, because the scan
# swap after the floorplan replaces each flop by its twin in place.
set_dont_use $env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Hardened blocks stay instances, timed by their own views.
set boxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
    foreach box $env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$env(SYNTH_FILES)

# Registers keep their names, polarity and count, so that the netlist pairs
# register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat $env(SYNTH_NETLIST)
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_cell_counts -netlist $env(SYNTH_NETLIST) -top $top $out/counts.rpt
