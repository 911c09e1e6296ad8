# ============================================================================
# place.tcl
# Top repair, detailed placement and placed timing
# ============================================================================

source flow/scripts/read_design.tcl
source flow/top/readable_drivers.tcl
source flow/top/spare_room.tcl

# ----------------------------------------------------------------------------
# Drivers of likely reads
# ----------------------------------------------------------------------------
size_readable_drivers $::env(FLOW_OUT)/readable_plan.tcl

# ----------------------------------------------------------------------------
# Planned repeaters
# ----------------------------------------------------------------------------
# The classes of flow/top/top.mk get their repeater chains before any port
# buffer or repair, so that the repair meets them as wires within their slew.
source flow/top/repeaters.tcl

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
# Every switching port meets a buffer of its own.
buffer_ports

set parasitics -placement
source flow/top/repair_limits.tcl

# Abutting cells break npc.2 beside conb_1 and at the west edge of and2_0.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
pad_spare_rooms
detailed_placement
global_connect
check_placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $::env(FLOW_OUT)/place_timing.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

release_readable_flops $::env(FLOW_OUT)/readable_plan.tcl
write_db $::env(FLOW_OUT)/3_place.odb
write_def $::env(FLOW_OUT)/3_place.def
write_verilog $::env(FLOW_OUT)/3_place.v
