# ============================================================================
# eco.tcl
# Top repair on extracted wires of the routed database
# ============================================================================

source flow/scripts/read_design.tcl

set block [ord::get_db_block]
source flow/top/routed.tcl
source flow/top/upsize_drivers.tcl
source $::env(TOP_REPAIR)
set weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# The sign-off's extraction read slews 5 to 9% above this one's (0.513 ns
# at a read tree leaf that read 0.47 here), so the stage holds every slew
# to 0.45 ns.
set_max_transition 0.45 [current_design]

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_corners eco
report_corners routed

# Repair margins: the sign-off floors (setup 0.25 ns, hold 0.10 ns) plus the
# spread by which this stage's extracted timing read better than sign-off's
# (setup 0.022 ns at the 95th percentile on the 1.3 top; hold 0.014 ns on a
# 1.4 trial, which read 0.100 ns here and 0.086 ns at sign-off).
set setup_margin 0.27
set hold_margin 0.12

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [limit_violations]
puts "eco: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A round's new wires can leave a few slews of their own, so later rounds
# repair what the first one left. The last rounds only upsize drivers: in
# 1.2, buffers of a third round were routed round the spine's congestion
# and left 0.84 ns of slew. The route stage adds no buffer, so this stage
# takes four rounds of repair, and up to three of upsizing after them. Three
# left 41 nets over the bound on the top with room at its spares (4 on
# 1.4), and the upsizing then ended with 8 pins over the limit.
set rounds 0
set repair_rounds 4
while {($setup < $setup_margin || $hold < $hold_margin || $limits > 0) && $rounds < 7} {
    incr rounds
    set placed [snapshot_cells]
    if {$rounds > $repair_rounds} {
        puts "eco: [upsize_slew_drivers 1] drivers set to their largest size for slew on extracted wires"
        puts "eco: [upsize_limit_drivers 4 16] gate and register drivers upsized for slew on extracted wires"
        remove_fillers
        global_route -start_incremental
        detailed_placement
        route_changes $placed {} $::env(FLOW_OUT)/eco_drc.rpt $::env(FLOW_OUT)/eco_antennas.rpt
        extract_corners eco
        report_corners "upsize round $rounds"
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set limits [limit_violations]
        puts "eco: after round $rounds, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations"
        continue
    }
    puts "eco: [upsize_slew_drivers] drivers upsized for slew on extracted wires"

    # Each repair runs only where its own check fails: a full setup repair
    # for one slew a picosecond over the limit resized cells all over the
    # die and cost 0.19 ns of setup slack.
    remove_fillers
    global_route -start_incremental
    if {$setup < $setup_margin} {
        setup_repair $setup_margin
    }

    # The repair aims at the stage's 0.45 ns, which leaves room for the 5 to
    # 9% by which sign-off's extraction reads slews higher. Its new buffers
    # can take hold slack, so hold is repaired after it.
    unset_case_analysis [get_ports scan_en]
    puts "eco: [upsize_limit_drivers 4] drivers upsized before the repair"
    set_dont_use $weak_buffers
    repair_design -slew_margin 0
    unset_dont_use $weak_buffers
    set_case_analysis 0 [get_ports scan_en]
    hold_repair $hold_margin
    detailed_placement

    # New, moved and resized cells lose the wires of their nets, which are
    # routed again.
    route_changes $placed {} $::env(FLOW_OUT)/eco_drc.rpt $::env(FLOW_OUT)/eco_antennas.rpt

    extract_corners eco
    report_corners "repair round $rounds"
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set limits [limit_violations]
    puts "eco: after round $rounds, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations"
}
if {$rounds == 0} {
    puts "eco: nothing to repair"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Router contacts on cell contacts that the LEF leaves out
source flow/top/contacts.tcl
if {[repair_contact_clashes $::env(FLOW_OUT)/contacts_drc.rpt $::env(FLOW_OUT)/contacts_antennas.rpt]} {
    extract_corners eco
    report_corners "contact repair"
}

foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
}
source flow/top/clock_report.tcl
set report [open $::env(FLOW_OUT)/final_clock.rpt w]
set margin_worst [report_clock_figures $report]
close $report
puts "eco: read register margin at worst [format %.3f $margin_worst] ns"
set report [open $::env(FLOW_OUT)/final_clock.rpt]
puts -nonewline [read $report]
close $report

report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT)/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(FLOW_OUT)/final_timing.rpt
report_design_area

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/6_eco.odb
write_def $::env(FLOW_OUT)/6_eco.def
write_verilog $::env(FLOW_OUT)/6_eco.v
