# ============================================================================
# route.tcl
# Partition global route, antennas, detailed route and fill
# ============================================================================

source flow/scripts/read_design.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Route on the full track capacity. The detailed router closes the partition
# at its utilization, and any reduction left overflow along the south pins.
global_route -verbose -congestion_report_file $::env(FLOW_OUT)/route_congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "setup at $corner, global routes"
    report_check_types -max_delay -corner $corner -digits 3
    puts "hold at $corner, global routes"
    report_check_types -min_delay -corner $corner -digits 3
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
set parasitics -global_routing
source flow/scripts/repair_limits.tcl
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin 0.1
repair_timing -hold -skip_pin_swap -hold_margin 0.08
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "setup at $corner, repaired"
    report_check_types -max_delay -corner $corner -digits 3
    puts "hold at $corner, repaired"
    report_check_types -min_delay -corner $corner -digits 3
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
check_antennas -report_file $::env(FLOW_OUT)/route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/5_route.odb
write_def $::env(FLOW_OUT)/5_route.def
