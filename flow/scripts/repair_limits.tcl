# ============================================================================
# repair_limits.tcl
# Slew and load repair with the scan enable free
# ============================================================================

# The scan enable is held by case analysis, so the timer gives its nets no
# wire and no slew, and repair_design leaves them overloaded. Free it for
# the repair and hold it low again after. The caller names the estimate in
# parasitics (-placement or -global_routing, empty for extracted wires).
unset_case_analysis [get_ports scan_en]
if {$parasitics ne ""} {
    estimate_parasitics $parasitics
}
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
