# ============================================================================
# database.tcl
# Database and netlist of the rerouted ECO layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

write_db $::env(ECO_OUT)/final.odb
write_verilog $::env(ECO_OUT)/final.v
