# ============================================================================
# sram_slew.tcl
# Input slew at the SRAM pins, one corner
# ============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# The SDC holds these pins to 0.5 ns in place of the macro's 0.04 ns, which is
# also the last input slew of its Liberty tables.
set limit   0.5
set table   0.04
set classes {
    address  {addr0* addr1*}
    mask     {wmask0*}
    select   {csb0 csb1 web0}
    data     {din0*}
}

set report [open $out/sram_slew.rpt w]
puts $report [format "%-10s %-9s %6s %10s %10s %8s  %s" bank class pins "slew (ns)" "over 0.04" "of pins" worst]
set worst_all 0.0
set found 0
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
    regexp {^(u_bank_\d+)} $macro -> bank
    foreach {class patterns} $classes {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $macro/$pattern]
        }
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $table} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {[llength $pins] == 0} {
            verdict 0 "$mode $corner: $macro has no $class pins"
            continue
        }
        incr found [llength $pins]
        set worst_all [expr {max($worst_all, $worst)}]
        puts $report [format "%-10s %-9s %6d %10.3f %10d %8d  %s" $bank $class [llength $pins] $worst $over [llength $pins] $worst_pin]
    }
}
close $report

verdict [expr {$found > 0}] "$mode $corner: $found SRAM input pins measured"
verdict [expr {$worst_all <= $limit}] \
    "$mode $corner: worst SRAM input slew [format %.3f $worst_all] ns (at most $limit, tables end at $table)"
if {[failed]} {
    exit 1
}
