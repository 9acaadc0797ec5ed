set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
set platform $::env(PLATFORM_DIR)
file mkdir $out $reports
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# SYNTH_LIBS lists the slow corner in three flavours, kit cells first for the units and the SRAM last.
# Flops without a scan twin, latches, scan flops and clock gates are never mapped. The flop with an
# asynchronous set stays allowed for the reset synchronizers, which are on no chain.
# The platform's small cells stay out as in the rest of the flow.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx*_ASAP7* DLLx*_ASAP7* SDF* ICG*}
read_liberty -dont_use $barred {*}$::env(SYNTH_LIBS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# DESIGN
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
set_flatten_separator .
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform/setRC.tcl

# CLOCK CELLS
# The clock muxes, gates and the free-running buffer are instantiated kit cells, kept as written.
set_dont_touch [get_cells -hierarchical *u_clock_ctrl*u_cell*]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The flow asks for high effort through SYNTH_EFFORT; without it the default stands.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/synth_stages

# RESULTS
write_netlist $out/synth.v
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $out/synth_registers.tsv
