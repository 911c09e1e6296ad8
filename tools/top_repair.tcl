# ============================================================================
# top_repair.tcl
# Repair calls of the top's layout stages
# ============================================================================

# Setup repair changes the cells of failing paths alone. Without
# -few_cells, four late scan outputs had every cell of the die sized and
# buffered again (6,846 buffers in 1.2).
proc setup_repair {margin} {
    repair_timing -setup -skip_pin_swap -few_cells -setup_margin $margin
}

# Hold repair pads the ends that miss the margin, not those that meet it.
proc hold_repair {margin} {
    repair_timing -hold -skip_pin_swap -hold_missed_only -hold_margin $margin
}

# Slew and load repair, the nets of ports under case analysis included,
# choosing among all buffers that are not barred rather than a pruned few
proc limit_repair {margin} {
    set_opt_config -disable_buffer_pruning 1
    repair_design -case_ports -slew_margin $margin
    set_opt_config -disable_buffer_pruning 0
}
