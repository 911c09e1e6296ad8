# ============================================================================
# check.tcl
# Placement, design rules and antennas of the rerouted DEF
# ============================================================================

set_thread_count $::env(PNR_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement 0
if {[catch {check_placement -verbose} message]} {
    puts "eco_check: placement fault: $message"
    set placement 1
}
puts "eco_check: placement $placement"

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
drt::check_drc -output_file $::env(ECO_DRC_REPORT) -marker_name ECO
set category [$block findMarkerCategory ECO]
if {$category eq "NULL"} {
    error "eco_check: the design rule check left no markers category"
}
puts "eco_check: violations [$category getMarkerCount]"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The metal-only stage leaves this to OpenROAD's check (antenna.tcl), since
# the router takes a partition pin's gate area at met4 alone.
if {$::env(ECO_ANTENNA_REPORT) ne ""} {
    set stream [open $::env(ECO_NETS)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    set report [open $::env(ECO_ANTENNA_REPORT) w]
    foreach name $names {
        set count [check_antennas -net $name]
        if {![string is integer -strict $count]} {
            error "eco_check: the antenna check of $name gave '$count'"
        }
        puts $report "$name $count"
        if {$count > 0} {
            puts "eco_check: antenna $name $count"
        }
    }
    close $report
    puts "eco_check: antenna_checked [llength $names]"
}
