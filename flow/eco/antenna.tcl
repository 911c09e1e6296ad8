# ============================================================================
# antenna.tcl
# OpenROAD's antenna check of a rerouted ECO DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Every net is checked, as sign-off checks them, so that a held net that an
# edit touched is judged too.
set count [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
if {![string is integer -strict $count]} {
    error "eco_antenna: the check gave '$count'"
}
puts "eco_antenna: nets $count"
