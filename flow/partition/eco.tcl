# ============================================================================
# eco.tcl
# Partition timing repair on the routed database
# ============================================================================

source flow/scripts/read_design.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Maximum RC at the slow corner, minimum RC at the fast one
proc extract_corners {} {
    foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(FLOW_OUT)/eco_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FLOW_OUT)/eco_$corner.spef
    }
}

proc report_corners {when} {
    foreach corner {slow fast} {
        puts "setup at $corner, $when"
        report_check_types -max_delay -corner $corner -digits 3
        puts "hold at $corner, $when"
        report_check_types -min_delay -corner $corner -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_corners
report_corners routed

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {$setup < 0 || $hold < 0 || $limits > 0} {
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    set parasitics ""
    source flow/scripts/repair_limits.tcl
    repair_timing -setup -skip_pin_swap -setup_margin 0.05
    repair_timing -hold -skip_pin_swap -hold_margin 0.05
    detailed_placement

    # Nets of new, moved or resized cells lose their wires, and are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental

    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::env(FLOW_OUT)/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    check_antennas

    extract_corners
    report_corners repaired
} else {
    puts "eco: nothing to repair"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
}
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT)/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(FLOW_OUT)/final_timing.rpt
report_design_area

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/scripts/check_stage.tcl

write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v
