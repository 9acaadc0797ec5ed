source [file join [file dirname [info script]] clock_leaves.tcl]

# REPAIR AGAINST THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again now that
# the tree stands, and setup and hold are repaired against the propagated clocks.
# PORT BUFFERS
# Setup repair can rebuild a port's buffer into the logic behind it, which leaves the port meeting logic
# directly, so each buffer on a port net is kept as it is. Timing-driven placement turns some port buffers
# into inverters, and the tree's repair once merged two of those into an AO22, so inverters are kept too.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# The first named mode takes over the constraints read so far and drops them, so func is named first.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so the timer sees no slew on its tree and no repair reaches it, while
# the sign-off limits slew there too (an INVx1 of placement's rebuffering drove 21 fF at 362 ps). The case
# is lifted for one round of design repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# SCAN SHIFT HOLD
# In shift every flop runs on scan_clk and the port budgets count from the mean arrival of all registers,
# while the APB tree is padded to the deepest region's latency: scan_in of the APB chain and the APB
# inputs then reach the APB flops early. Sign-off times the shift mode apart from func, so the shift
# constraints are loaded as a second mode at each corner and hold is repaired over both modes at once.
# SHIFT_HOLD_GUARD lowers the shift mode's early input delays here only, for the wires still to come
# (placement estimates read the worst of these paths 14 ps better than the routed design).
set_mode shift
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode shift $::env(SHIFT_SDC)
set_input_delay -min [expr {-$::env(SHIFT_HOLD_GUARD)}] {*}[at_mean_arrival scan_clk] [all_inputs -no_clocks]
estimate_parasitics -placement
report_checks -path_delay min -scenes [lmap corner $::env(CORNERS) { string cat shift_ $corner }] -format end -group_path_count 5
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement

# The later repairs time func alone, and setup repair took out the shift-mode hold buffers on the APB
# chain's scan input in one run, so the cells that this repair added are kept.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Shift hold: $kept cells kept"
report_checks -path_delay min -scenes [lmap corner $::env(CORNERS) { string cat shift_ $corner }] -format end -group_path_count 5

# The later stages and the written constraints are those of func.
# report_worst_slack and report_tns span both modes, so each func scene is reported by itself.
set_mode func
check_placement -verbose
foreach corner $::env(CORNERS) {
    puts "Repaired: func $corner"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
}
