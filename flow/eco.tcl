# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The sign-off's own extraction of each corner when it is there, else the router's.
proc read_parasitics {} {
    foreach corner {slow fast} {
        set spef [file join $::env(ECO_PARASITICS) $::env(ECO_SPEF_[string toupper $corner])]
        if {![file exists $spef]} {
            puts "ECO: no $spef, extracting"
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
            return
        }
        read_spef -corner $corner $spef
    }
}
read_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# New and resized cells are placed among the routed ones, only the nets whose pins changed are routed again.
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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ECO_OUT)/eco.odb
write_def $::env(ECO_OUT)/final.def
write_verilog $::env(ECO_OUT)/final.v
