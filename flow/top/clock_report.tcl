# ============================================================================
# clock_report.tcl
# Top clock latency, skew and read register figures
# ============================================================================

# Insertion of the partition's own tree from its Liberty view, as a table of
# the clock pin's clock tree path against the slew at the pin.
proc liberty_insertion {path kind} {
    set text [read [set stream [open $path]]]
    close $stream
    set start [string first "pin(\"clk\")" $text]
    if {$start < 0} {
        set start [string first "pin(clk)" $text]
    }
    set at [string first "timing_type : $kind" $text $start]
    if {$start < 0 || $at < 0} {
        error "clock_report: no $kind at the clock pin of $path"
    }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> index
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc interpolate {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set k 0} {$k < $last && $x > [lindex $index [expr {$k + 1}]]} {incr k} {}
    set x1 [lindex $index $k]
    set x2 [lindex $index [expr {$k + 1}]]
    set y1 [lindex $values $k]
    set y2 [lindex $values [expr {$k + 1}]]
    return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
}

foreach {corner variable} {slow LIBERTY fast LIBERTY_FAST} {
    foreach lib $::env($variable) {
        if {[string match *cla_partition* [file tail $lib]]} {
            set partition_tree($corner,max) [liberty_insertion $lib max_clock_tree_path]
        }
    }
}

# Early and late arrival of the rising edge at a pin, at one corner.
proc corner_arrival {name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [sta::find_pin $name]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_report: no rising arrival at $name"
    }
    return [list $early $late]
}

# Driver pins from a sink up the tree to the clock port.
proc clock_path {name} {
    set path {}
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        lappend path "[$inst getName]/[[$driver getMTerm] getName]"
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
    return $path
}

# The latest read register edge must come before the earliest clk1 edge
# by the register's hold time; the derates cancel on the shared part of
# the two clock paths. Gives {margin clk1 register shared hold} of the
# worst register of a bank, registers given as their CLK pins.
proc read_margin {bank registers corner} {
    set macro_pin $bank.u_sram.u_macro/clk1
    set macro_path [clock_path $macro_pin]
    set clk1 [lindex [corner_arrival $macro_pin $corner] 0]
    set margin ""
    foreach register $registers {
        set late [lindex [corner_arrival $register $corner] 1]
        foreach pin [clock_path $register] {
            if {$pin in $macro_path} {
                break
            }
        }
        lassign [corner_arrival $pin $corner] shared_early shared_late
        set credit [expr {$shared_late - $shared_early}]
        set gap [expr {$clk1 - $late + $credit}]
        if {$margin eq "" || $gap < $margin} {
            set margin $gap
            set last [list $register $late $credit]
        }
    }
    lassign $last register late credit
    with_output_to_variable text [list report_checks -path_delay min \
        -to [sta::find_pin [regsub {/CLK$} $register /D]] -corner $corner -digits 4]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
        error "clock_report: no hold time at $register"
    }
    return [list [expr {$margin - $hold}] $clk1 $late $credit $hold]
}

# Writes the latency of each kind of sink and the read register margin of
# each bank to a report; gives the worst margin. A partition counts as its
# pin plus the latest leaf of its view, without the spread inside it.
proc report_clock_figures {stream} {
    set block [ord::get_db_block]
    set kinds {}
    set banks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq "cla_partition"} {
            dict lappend kinds partition $name/clk
        } elseif {[string match sky130_sram_* $master]} {
            dict lappend kinds macro $name/clk0 $name/clk1
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            dict lappend kinds register $name/CLK
            if {[regexp {^(u_bank_[0-9]+)\.read_data} $name -> bank]} {
                dict lappend banks $bank $name/CLK
            }
        }
    }

    puts $stream [format "%-28s %8s %8s %8s" "late edge with derate" min max spread]
    foreach corner {slow fast} {
        set all {}
        foreach kind {register macro partition} {
            set times {}
            foreach name [dict get $kinds $kind] {
                set late [lindex [corner_arrival $name $corner] 1]
                if {$kind eq "partition"} {
                    set slew [get_property [sta::find_pin $name] slew_max_rise]
                    lappend pins $late
                    lappend times [expr {$late + [interpolate $::partition_tree($corner,max) $slew]}]
                } else {
                    lappend times $late
                }
            }
            lappend all {*}$times
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $stream [format "%-28s %8.3f %8.3f %8.3f" "$corner $kind" $low $high [expr {$high - $low}]]
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $stream [format "%-28s %8.3f %8.3f %8.3f" "$corner both levels" $low $high [expr {$high - $low}]]
        puts $stream [format "%-28s %8.3f %8.3f" "$corner partition clk pins" \
            [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
        set pins {}
    }

    puts $stream ""
    puts $stream [format "%-10s %-6s %8s %8s %8s %8s %8s" bank corner clk1 register shared hold margin]
    set worst ""
    foreach bank [lsort -dictionary [dict keys $banks]] {
        foreach corner {slow fast} {
            lassign [read_margin $bank [dict get $banks $bank] $corner] margin clk1 late credit hold
            if {$worst eq "" || $margin < $worst} {
                set worst $margin
            }
            puts $stream [format "%-10s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f" $bank $corner $clk1 $late $credit \
                $hold $margin]
        }
    }
    return $worst
}
