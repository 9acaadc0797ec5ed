set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set bounds {}
rename set_max_delay block_set_max_delay
proc set_max_delay {args} {
    if {"-ignore_clock_latency" in $args} {
        lappend ::bounds [lmap word $args {
            if {$word eq "-ignore_clock_latency" || [string is double -strict $word]} continue
            set word
        }]
    }
    block_set_max_delay {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set name [[ord::get_db_block] getName]

# MODEL
write_timing_model -library_name ${name}_${mode}_[string tolower $corner] -cell_name $name $::env(HANDOFF_LIB)

# DRIVING CELLS
# Back for the clock reference and the block's own port slacks, as the top's constraints keep them.
source $::env(HANDOFF_ENVIRONMENT)

# CLOCK REFERENCE
# The port budgets count from the clock arrival at the register nearest the mean, early for the min
# delays and late for the max ones. The top's constraints add these arrivals to the budgets.
set latency [open $work/latency_${mode}_$corner.txt w]
foreach clock [all_clocks] {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4} { error "no register on [get_name $clock] to count its port budgets from" }
    set pin [lindex $reference 3]
    puts $latency "[get_name $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]"
}
close $latency

# PORT SLACKS OF THE BLOCK
# Clocked paths only, as on the model: a bound that ignores clock latency is cut.
foreach bound $bounds {
    set_false_path -setup {*}$bound
}
set slacks [open $work/flat_${mode}_$corner.tsv w]
foreach port [get_ports *] {
    puts $slacks [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $slacks
