foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(REPORTS)

# SETUP AND HOLD WITH IDEAL CLOCKS
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# WHERE THE DELAY GOES
# For each of the worst paths: its ends, slack, stages, and the time spent in cells and in wires.
set out [open $reports/place_setup_summary.rpt w]
puts $out [format "%-9s %-6s %-8s %-8s %s" slack stages cells_ps wires_ps "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set cells 0.0
    set wires 0.0
    set stages 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set cells [expr {$cells + $step}]
                incr stages
            } else {
                set wires [expr {$wires + $step}]
            }
        }
        set previous $arrival
    }
    puts $out [format "%-9.1f %-6d %-8.1f %-8.1f %s -> %s" [get_property $path_end slack] $stages $cells $wires \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out

# FAILING ENDPOINTS BY REGISTER
# Every endpoint under zero slack, grouped by the register it ends at (bit index and synthesis suffix taken
# off), with the worst slack and the register family that starts the worst path into it.
proc register_family {pin} {
    regsub {/[A-Z]+$} [get_full_name $pin] {} name
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}
set groups {}
set counts {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set family [register_family [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $groups $family] || $slack < [dict get $groups $family worst]} {
        dict set groups $family worst $slack
        dict set groups $family from [register_family [get_property $path_end startpoint]]
    }
    dict incr counts $family
}
set out [open $reports/place_setup_groups.rpt w]
puts $out [format "%-9s %-9s %-40s %s" endpoints worst_ps "endpoint register" "start of the worst path"]
foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $out [format "%-9d %-9.1f %-40s %s" $count [dict get $groups $family worst] $family \
        [dict get $groups $family from]]
}
close $out

# SIZE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
        dict incr flavours $flavour
    }
}

# FLOPS BY CLOCK BRANCH
# Before the tree each flop's clock pin hangs on the cell that drives its branch.
set branches {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set source [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
    if {[regexp {u_icg_(\w+)\.} $source -> gate]} {
        dict incr branches gclk_$gate
    } elseif {[string match *u_free_buffer* $source]} {
        dict incr branches clk_free
    } elseif {[string match *u_apb_clock_mux* $source]} {
        dict incr branches pclk_root
    } else {
        dict incr branches $source
    }
}
set flops [tcl::mathop::+ {*}[dict values $branches]]
set gated [expr {[dict exists $branches gclk_in] ? [dict get $branches gclk_in] : 0}]
foreach branch {gclk_mem gclk_out} {
    if {[dict exists $branches $branch]} {
        incr gated [dict get $branches $branch]
    }
}

puts "Placed: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "Placed: hold WNS [format %.1f [sta::worst_slack -min]] ps with ideal clocks"
puts "Placed: $cells cells and $taps taps, cell area [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2"
puts "Placed: utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]% of [format %.1f $core_area] um2"
puts "Placed: flavours [join [lmap {flavour count} $flavours { format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}] }] {, }]"
puts "Placed: $flops flops, [format %.1f [expr {100.0 * $gated / $flops}]]% behind a regional gate ([join [lmap {branch count} $branches { string cat $branch " " $count }] {, }])"
