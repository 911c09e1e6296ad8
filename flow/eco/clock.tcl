# ============================================================================
# clock.tcl
# Clock figures of the changed top on extracted wires
# ============================================================================

source flow/scripts/read_design.tcl

set block [ord::get_db_block]
source flow/top/routed.tcl

extract_corners clock
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
}

# The same windows and read register margins as the top's final report
source flow/top/clock_report.tcl
set report [open $::env(FLOW_OUT)/final_clock.rpt w]
set margin_worst [report_clock_figures $report]
close $report
puts "clock: read register margin at worst [format %.3f $margin_worst] ns"
