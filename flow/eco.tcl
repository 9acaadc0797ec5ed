# ECO ON THE ROUTED DATABASE
# Mends the last setup and hold misses of both modes on the routed design: new and resized cells are placed
# among the routed ones, and only the nets whose pins changed are routed again.

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# MODES
# The first named mode takes over the corners; shift gets a scene at each corner, as in the tree's step.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNCTIONAL_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

# PARASITICS
# The sign-off's own extraction of each corner when it is there, else the router's; each mode's scenes get
# their corner's file.
proc read_parasitics {} {
    set found {}
    foreach corner {slow fast} {
        set spef [file join $::env(ECO_PARASITICS) $::env(ECO_SPEF_[string toupper $corner])]
        if {![file exists $spef]} {
            puts "ECO: no $spef, estimating from the routes"
            estimate_parasitics -global_routing
            return
        }
        lappend found $corner $spef
    }
    foreach {corner spef} $found {
        read_spef -corner $corner $spef
        read_spef -corner shift_$corner $spef
        puts "ECO: $corner parasitics from $spef"
    }
}
proc report_scenes {label} {
    foreach scene {slow fast shift_slow shift_fast} {
        puts "ECO $label: $scene"
        report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
    }
}
read_parasitics
report_scenes before

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -droute_end_iter 30
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# Sign-off extracts and times the result again; the figures here are the router's estimate.
estimate_parasitics -global_routing
report_scenes after
write_db $::env(ECO_OUT)/eco.odb
write_def $::env(ECO_OUT)/final.def
write_verilog $::env(ECO_OUT)/final.v
