# ============================================================================
# cts.tcl
# Partition clock tree, repair at both corners
# ============================================================================

source flow/scripts/read_design.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# Each gate of the column registers spans the whole partition, so that the
# tree under it alone took two levels and the leaves reached 2.0 ns. Copies
# beside groups of 48 registers bring every leaf under 1.5 ns.
set gate_sinks 48
set gate_cell sky130_fd_sc_hd__sdlclkp_4
source flow/scripts/clone_gates.tcl
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaves aim at 150 ps at the slow corner, which keeps the typical corner's
# clock slew well under its limit of 150 ps.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.15 -max_slew 0.15 -buf_list {
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
}
set_propagated_clock [all_clocks]
detailed_placement

# Spare flops are sinks like any other until the tree stands. From here on no
# repair may size them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
with_output_to_variable tree_sdc_log {
    read_sdc $::env(SDC)
}
puts -nonewline $tree_sdc_log
append sdc_log $tree_sdc_log

estimate_parasitics -placement
report_clock_latency -corner slow -digits 3
report_clock_latency -corner fast -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set parasitics -placement
source flow/scripts/repair_limits.tcl
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 0.2
repair_timing -hold -skip_pin_swap -hold_margin 0.1
detailed_placement
global_connect
check_placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
    puts "setup at $corner"
    report_check_types -max_delay -corner $corner -digits 3
    puts "hold at $corner"
    report_check_types -min_delay -corner $corner -digits 3
}
report_tns -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_cts -out_file $::env(FLOW_OUT)/cts_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT)/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(FLOW_OUT)/cts_timing.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/4_cts.odb
write_def $::env(FLOW_OUT)/4_cts.def
