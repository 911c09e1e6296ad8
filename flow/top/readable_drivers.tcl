# ============================================================================
# readable_drivers.tcl
# Planned drivers of the nets a fix is likely to read
# ============================================================================

# The plan (readable_plan.tcl, written by flow/top/readable.py) gives each
# sized driver its master, and each driver whose own loads leave no room a
# buffer beside it that takes those loads. Sized cells and buffers carry
# dont_touch, so that no repair sizes them down or removes them. The sized
# flip-flops are clock sinks, which the tree builder must connect, so they
# are free through the tree stage and held again from the route stage on.

proc readable_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc readable_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "readable: no instance $name"
    }
    return $inst
}

# Size of a master's name, 0 when it has none
proc readable_size {master} {
    if {[regexp {_([0-9]+)$} $master -> size]} {
        return $size
    }
    return 0
}

proc size_readable_drivers {plan} {
    source $plan
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Buffers beside their drivers, before any pin is held
    foreach {name pin master buffer_name net_name} $readable_buffers {
        set driver [readable_instance $name]
        set output [$driver findITerm $pin]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            error "readable: $name/$pin drives no net or drives a port"
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        set buffer [odb::dbInst_create $block [$db findMaster $master] $buffer_name]
        set loads_net [odb::dbNet_create $block $net_name]
        foreach load $loads {
            $load disconnect
            $load connect $loads_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $loads_net
        lassign [$driver getLocation] x y
        $buffer setOrient [$driver getOrient]
        $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    }

    # Sizes
    foreach {name master} $readable_masters {
        set inst [readable_instance $name]
        set larger [$db findMaster $master]
        if {$larger eq "NULL"} {
            error "readable: no master $master"
        }
        $inst swapMaster $larger
        $inst setDoNotTouch 1
    }
    global_connect
    puts "readable: [expr {[llength $readable_masters] / 2}] drivers sized, [expr {[llength $readable_buffers] / 5}] buffers at their outputs"
}

proc release_readable_flops {plan} {
    source $plan
    set released 0
    foreach {name master} $readable_masters {
        set inst [readable_instance $name]
        if {[readable_flop $inst]} {
            $inst setDoNotTouch 0
            incr released
        }
    }
    puts "readable: $released sized flip-flops left free for the tree"
}

# A planned master may since have grown, never shrunk.
proc hold_readable_drivers {plan} {
    source $plan
    set faults {}
    foreach {name master} $readable_masters {
        set inst [readable_instance $name]
        set now [[$inst getMaster] getName]
        regsub {_[0-9]+$} $master {} family
        if {![string match ${family}_* $now] || [readable_size $now] < [readable_size $master]} {
            lappend faults "$name is $now, planned $master"
        }
        $inst setDoNotTouch 1
    }
    foreach {name pin master buffer_name net_name} $readable_buffers {
        set buffer [readable_instance $buffer_name]
        set net [[[readable_instance $name] findITerm $pin] getNet]
        if {![$buffer isDoNotTouch] || [[$buffer findITerm A] getNet] ne $net} {
            lappend faults "$buffer_name no longer stands at $name/$pin"
        }
    }
    if {$faults ne {}} {
        foreach fault $faults {
            puts "readable: $fault"
        }
        error "readable: [llength $faults] planned drivers were undone"
    }
    puts "readable: [expr {[llength $readable_masters] / 2}] sized drivers and [expr {[llength $readable_buffers] / 5}] buffers held"
}
