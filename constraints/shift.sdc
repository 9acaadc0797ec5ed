# CLOCKS
# The asynchronous bound below is one clk_core period of the grade (see the functional SDC).
set clk_core_period 941
if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set clk_core_period $::env(CLK_CORE_PERIOD)
}
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: both clock muxes select scan_clk, so every flop shifts on it.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift: every scan flop takes SI and the test enables hold every gate open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays get 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# EVERY PORT
# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set budget [expr {0.4 * 10000}]
set_input_delay -max $budget {*}$shift [all_inputs -no_clocks]
set_input_delay -min 0 {*}$shift [all_inputs -no_clocks]
set_output_delay -max $budget {*}$shift [all_outputs]
set_output_delay -min 0 {*}$shift [all_outputs]

# RESETS
# Both resets are held inactive through a shift, so their hold and removal are not timed in this mode.
# Asynchronous inputs: the same bound as in the functional mode holds the wire to the first
# synchronizer stage within one core period, since the wires do not change with the mode.
set_input_delay 0 {*}$shift [get_ports {core_rst_n presetn}]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]
