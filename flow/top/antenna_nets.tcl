# ============================================================================
# antenna_nets.tcl
# Partition inputs over an antenna rule, read from a routed DEF
# ============================================================================
# The layout tool takes a partition pin's gate area at met4 only, where its
# LEF names it, and passes long met3 wires into the pin; OpenROAD's check,
# which the sign-off runs, takes it at every layer and fails them. This
# session lists the pins of such nets for the antenna stage.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
