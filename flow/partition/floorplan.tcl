# ============================================================================
# floorplan.tcl
# Partition die, rows, scan flops, taps, pins and grid
# ============================================================================

source flow/scripts/read_design.tcl

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
source $::env(FLOW_OUT)/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scripts/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $::env(FLOW_OUT)/pins.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/partition/pdn.tcl

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/2_floorplan.odb
write_def $::env(FLOW_OUT)/2_floorplan.def
