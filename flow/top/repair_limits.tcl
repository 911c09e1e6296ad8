# ============================================================================
# repair_limits.tcl
# Slew and load repair with the scan enable free
# ============================================================================

# The scan enable is held by case analysis, so the timer gives its nets no
# wire and no slew, and repair_design leaves them overloaded. Free it for
# the repair and hold it low again after. The caller names the estimate in
# parasitics (-placement or -global_routing, empty for extracted wires).
source flow/top/upsize_drivers.tcl
source $::env(TOP_REPAIR)

# The flow holds every slew to 0.45 ns, a tenth under the limit: the
# upsizing reads it as the design's limit, the repair as a margin.
unset_case_analysis [get_ports scan_en]
set_max_transition 0.45 [current_design]
if {$parasitics ne ""} {
    estimate_parasitics $parasitics
}

# Sizing before buffering
for {set round 0} {$round < 3} {incr round} {
    set upsized [upsize_limit_drivers 4]
    puts "repair: round $round, $upsized drivers upsized"
    if {$upsized == 0} {
        break
    }
    if {$parasitics ne ""} {
        estimate_parasitics $parasitics
    }
}

# Buffers by reach: below buf_4 a buffer drives under 400 um within the
# slew bound, so long wires took two or three of them where one stronger
# buffer serves. The repair weighs every buffer left, not a pruned few. A
# caller that sets limit_buffering to 0 only upsizes.
set weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_max_transition 0.5 [current_design]
if {![info exists limit_buffering] || $limit_buffering} {
    set_dont_use $weak_buffers
    limit_repair 10
    unset_dont_use $weak_buffers
}
set_case_analysis 0 [get_ports scan_en]
