# ============================================================================
# upsize_drivers.tcl
# Larger drivers on nets over their slew or load limit
# ============================================================================
# Sizing before buffering: a driver one size up often meets the limit that
# would else take a buffer. Gates and registers go up to size 4, buffers and
# inverters to size 12. Clock nets, fixed cells and cells without a larger
# size of the same family keep their masters. Gives the count.

proc upsize_limit_drivers {{largest 4} {largest_buffer 12}} {
    set sizes {0 1 2 4 6 8 12 16}
    set block [ord::get_db_block]
    set db [ord::get_db]
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"
            || [set driver [$net getFirstOutput]] eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {[info exists done([$cell getName])] || [$cell isFixed] || [$cell isDoNotTouch]
            || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$cell getMaster] getName] -> family size]} {
            continue
        }
        set done([$cell getName]) 1
        set limit $largest
        if {[regexp {__(buf|clkbuf|inv|clkinv|bufinv)$} $family]} {
            set limit $largest_buffer
        }
        foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
            if {$larger > $limit} {
                break
            }
            set master [$db findMaster ${family}_$larger]
            if {$master ne "NULL"} {
                $cell swapMaster $master
                incr count
                break
            }
        }
    }
    return $count
}
