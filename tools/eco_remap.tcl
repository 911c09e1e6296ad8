# ============================================================================
# eco_remap.tcl
# gatesyn remap of an ECO patch cone onto spare kinds
# ============================================================================

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# The planner lists every cell that is no free spare kind, so that the cone
# maps onto cells that the layout already holds.
set stream [open $env(ECO_DONT_USE)]
set_dont_use -quiet [split [string trim [read $stream]]]
close $stream

# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------
read_rtl -top $env(ECO_TOP) $env(ECO_CONE)
link_design

# Ports that carry the same net get an assign, not a spare buffer.
set_port_buffer -none

synthesize -goal area

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat $env(ECO_NETLIST)
report_cell_usage -flat
