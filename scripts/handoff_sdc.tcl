# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_TOP)

# CLOCK REFERENCE
set latency {}
set file [open $::env(HANDOFF_LATENCY)]
foreach {clock early late pin} [read $file] {
    dict set latency $clock [list $early $late]
}
close $file

# PORT BUDGETS
# The block's SDC counts each budget from the clock at the register nearest the mean. The model counts
# from its clock pin, so that register's arrival is added to every input delay and taken off every
# output delay: the late arrival for -max and the early one for -min, as the sign-off's timer reads a
# reference pin.
proc shifted {command args} {
    set clock ""
    set at [lsearch -exact $args -clock]
    if {$at >= 0} {
        set clock [lindex $args $at+1]
    }
    if {![dict exists $::latency $clock]} {
        return [$command {*}$args]
    }
    lassign [dict get $::latency $clock] early late
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        if {$word in {-clock -reference_pin}} {
            incr at
        } elseif {[string is double -strict $word]} {
            break
        }
    }
    set budget [lindex $args $at]
    set rest [lsearch -all -inline -not -regexp [lreplace $args $at $at] {^-(max|min)$}]
    set sides [lsearch -all -inline -regexp $args {^-(max|min)$}]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set sign [expr {$command eq "block_set_input_delay" ? 1 : -1}]
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        $command $side {*}[linsert $rest end-1 [expr {$budget + $sign * $arrival}]]
    }
}
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc set_input_delay {args} { shifted block_set_input_delay {*}$args }
proc set_output_delay {args} { shifted block_set_output_delay {*}$args }

set ::clock_tree_built 1
source $::env(HANDOFF_BLOCK_SDC)

write_sdc -digits 3 $::env(HANDOFF_OUT_SDC)
