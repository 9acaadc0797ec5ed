# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_TOP)

# CONSTRAINTS
# A bound set with -ignore_clock_latency leaves out the clock insertion, which the model's check arcs
# hold inside them, so such a bound can't be timed on the model. It is cut here and compared apart.
rename set_max_delay block_set_max_delay
proc set_max_delay {args} {
    if {"-ignore_clock_latency" ni $args} {
        return [block_set_max_delay {*}$args]
    }
    set keep {}
    foreach word $args {
        if {$word ne "-ignore_clock_latency" && ![string is double -strict $word]} {
            lappend keep $word
        }
    }
    set_false_path -setup {*}$keep
}
source $::env(HANDOFF_SDC)

# PORT SLACKS OF THE MODEL
set slacks [open $::env(HANDOFF_SLACKS) w]
foreach port [get_ports *] {
    puts $slacks [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $slacks
