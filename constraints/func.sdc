# CLOCKS
# clk_core's period in ps is the grade's, CLK_CORE_PERIOD from the environment: 941 for the base (1.0625 GHz)
# and 888 for the 1.125 GHz grade. The scan budget and the asynchronous bounds below follow it.
set clk_core_period 941
if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set clk_core_period $::env(CLK_CORE_PERIOD)
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan is off: both clock muxes pass the functional clocks and every gate follows its enable flop.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off: every scan flop takes D and the gates' test enables are low.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# INGRESS, WEST EDGE
set ingress_in [get_ports {in_valid in_data[*] in_queue[*] in_bytes[*] in_eop}]
set_input_delay -max 380 {*}$core $ingress_in
set_input_delay -min 0 {*}$core $ingress_in
set_output_delay -max 380 {*}$core [get_ports in_ready]
set_output_delay -min 0 {*}$core [get_ports in_ready]

# DEQUEUE, EAST EDGE
set request_in [get_ports {deq_req_valid deq_req_queue[*]}]
set_input_delay -max 420 {*}$core $request_in
set_input_delay -min 0 {*}$core $request_in
set_output_delay -max 420 {*}$core [get_ports deq_req_ready]
set_output_delay -min 0 {*}$core [get_ports deq_req_ready]

set cell_out [get_ports {deq_cell_valid deq_cell_queue[*] deq_cell_data[*]}]
set_output_delay -max 380 {*}$core $cell_out
set_output_delay -min 0 {*}$core $cell_out

# HBM CONTROLLER, SOUTH EDGE
set hbm_in [get_ports {hbm_wr_ready hbm_rd_req_ready hbm_rd_valid hbm_rd_data[*] hbm_rd_tag[*] hbm_rd_last}]
set hbm_out [get_ports {hbm_wr_valid hbm_wr_addr[*] hbm_wr_data[*] hbm_wr_last
    hbm_rd_req_valid hbm_rd_req_addr[*] hbm_rd_req_tag[*] hbm_rd_ready}]
set_input_delay -max 470 {*}$core $hbm_in
set_input_delay -min 0 {*}$core $hbm_in
set_output_delay -max 470 {*}$core $hbm_out
set_output_delay -min 0 {*}$core $hbm_out

# APB, NORTH EDGE
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -max 4000 {*}$apb $apb_in
set_input_delay -min 0 {*}$apb $apb_in
set_output_delay -max 4000 {*}$apb $apb_out
set_output_delay -min 0 {*}$apb $apb_out

# SCAN PORTS, NORTH EDGE
# Timed against clk_core at 40% of its period. The APB chain's pclk end is then a crossing, bounded below.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay -max [expr {0.4 * $clk_core_period}] {*}$core $scan_in
set_input_delay -min 0 {*}$core $scan_in
set_output_delay -max [expr {0.4 * $clk_core_period}] {*}$core $scan_out
set_output_delay -min 0 {*}$core $scan_out

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer on their own clock.
set_input_delay 0 {*}$core [get_ports core_rst_n]
set_input_delay 0 {*}$apb [get_ports presetn]
# Asynchronous inputs: the bound holds the wire to the first synchronizer stage within one core period.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# Asynchronous inputs: hold is not timed, the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# APB AND CORE CROSSINGS
# The APB handshake crosses by four-phase request and acknowledge through two-flop synchronizers,
# with its data held. The bound keeps request and data within one core period of each other.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Synchronized crossing from the core to the APB side, bounded as the other way.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks; the bounds above stay.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks; the bounds above stay.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
