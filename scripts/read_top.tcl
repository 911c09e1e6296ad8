# ============================================================================
# read_top.tcl
# Routed top with its macros by Liberty, one corner
# ============================================================================

foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}

# Fill and tap cells have no Liberty and link as empty boxes.
read_verilog $::env(HANDOFF_NETLIST)
link_design cla_top

read_spef $::env(HANDOFF_SPEF)

# The flow's constraints count the port budgets from the mean clock arrival,
# which needs the built tree. A hand-off SDC does not read the flag.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# A port load set after the parasitics is timed without them, so the
# parasitics are read once more.
read_spef $::env(HANDOFF_SPEF)
