# ============================================================================
# pnr_hooks.tcl
# laypnr settings shared by every layout stage
# ============================================================================

# Keep reset gates and rebuilt cones close to synthesis, so that placed
# netlists stay easy to prove against the RTL.
set_opt_config -keep_reset_gates 1 -keep_cones 1

# Hold outputs without a slew limit to their driver's, as the partition's
# timing model states.
set_opt_config -limit_ports 1
