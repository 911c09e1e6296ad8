# ============================================================================
# buffer_reach.tcl
# Longest wire a buffer drives within a slew bound
# ============================================================================

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
read_lef [lindex $::env(CELL_LEF) 0]
read_liberty $::env(REACH_LIBERTY)

set out $::env(REACH_OUT)
set bound $::env(REACH_SLEW)
set cells $::env(REACH_CELLS)
set segments 40
set lengths {}
for {set length 100} {$length <= 4000} {incr length 10} {
    lappend lengths $length
}

# Wire R (kohm/um) and C (pF/um) of the layers, as the flow's estimates
# take them. A long route runs about half on each, so the mean of the two
# is timed too.
set layers {
    met3  {1.567e-04 2.14962e-04}
    met4  {1.567e-04 1.48128e-04}
    met34 {1.567e-04 1.81545e-04}
}

# Further wires as NAME R C, for example R and C per um read off extracted
# long nets
if {[info exists ::env(REACH_WIRES)] && $::env(REACH_WIRES) ne ""} {
    foreach {name r c} $::env(REACH_WIRES) {
        lappend layers $name [list $r $c]
    }
}

# ----------------------------------------------------------------------------
# Test nets
# ----------------------------------------------------------------------------
# One driver and one load of the same cell on every net, each net a ladder
# of equal RC sections, all drivers fed by one port with the bound as its
# slew, which is the worst input a stage of a chain can see.
set verilog [open $out.v w]
puts $verilog "module reach (feed);"
puts $verilog "  input feed;"
set nets {}
foreach cell $cells {
    foreach {layer rc} $layers {
        foreach length $lengths {
            set name ${cell}_${layer}_$length
            puts $verilog "  wire ${name}_wire, ${name}_end;"
            puts $verilog "  sky130_fd_sc_hd__$cell ${name}_drive (.A(feed), .X(${name}_wire));"
            puts $verilog "  sky130_fd_sc_hd__$cell ${name}_load (.A(${name}_wire), .X(${name}_end));"
            lappend nets [list $name $cell $layer $length {*}$rc]
        }
    }
}
puts $verilog "endmodule"
close $verilog

set spef [open $out.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach net $nets {
    lassign $net name cell layer length r c
    set wire ${name}_wire
    set step [expr {double($length) / $segments}]
    puts $spef "*D_NET $wire [format %.6g [expr {$c * $length}]]"
    puts $spef "*CONN\n*I ${name}_drive:X O\n*I ${name}_load:A I"
    puts $spef "*CAP"
    for {set k 1} {$k <= $segments} {incr k} {
        puts $spef "$k $wire:$k [format %.6g [expr {$c * $step}]]"
    }
    puts $spef "*RES"
    puts $spef "1 ${name}_drive:X $wire:1 [format %.6g [expr {$r * $step / 2}]]"
    for {set k 1} {$k < $segments} {incr k} {
        puts $spef "[expr {$k + 1}] $wire:$k $wire:[expr {$k + 1}] [format %.6g [expr {$r * $step}]]"
    }
    puts $spef "[expr {$segments + 1}] $wire:$segments ${name}_load:A [format %.6g [expr {$r * $step / 2}]]"
    puts $spef "*END\n"
}
close $spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
read_verilog $out.v
link_design reach
create_clock -name virtual -period 10
set_input_delay 0 -clock virtual [get_ports feed]
set_input_transition $bound [get_ports feed]
read_spef $out.spef

set table [open $out.tsv w]
puts $table "cell\tlayer\tlength_um\tdrive_slew_ns\tfar_slew_ns"
foreach net $nets {
    lassign $net name cell layer length
    set near [get_property [get_pins ${name}_drive/X] slew_max]
    set far [get_property [get_pins ${name}_load/A] slew_max]
    puts $table [format "%s\t%s\t%d\t%.4f\t%.4f" $cell $layer $length $near $far]
    if {![info exists reach($cell,$layer)] && $far > $bound} {
        set reach($cell,$layer) [expr {$length - 10}]
    }
}
close $table

set table [open ${out}_um.tsv w]
puts $table "cell\tlayer\treach_um"
foreach cell $cells {
    foreach {layer rc} $layers {
        if {![info exists reach($cell,$layer)]} {
            error "reach: $cell on $layer stays within $bound ns up to [lindex $lengths end] um"
        }
        puts $table "$cell\t$layer\t$reach($cell,$layer)"
        puts "reach: $cell on $layer, $reach($cell,$layer) um within $bound ns"
    }
}
close $table
