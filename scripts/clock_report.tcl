set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set report [open $reports/clock_$corner.rpt w]
set failures 0
set outcomes {}

proc say {text} {
    puts $text
    puts $::report $text
}

proc check {ok message} {
    lappend ::outcomes $ok $message
    if {$ok} {
        say "PASS $message"
    } else {
        say "FAIL $message"
        incr ::failures
    }
}

# Stops the run where the design cannot be measured, so that a missing part never reads as a pass.
proc give_up {message} {
    say "FAIL $message"
    close $::report
    exit 2
}

# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set layout $::env(CLOCK_LAYOUT)
if {[file extension $layout] eq ".def"} {
    foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     {*}[glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                     $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "estimated from the global routes, no SPEF given"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF and no global routes"
}

# TRUNK PLAN
# Reads the list-table of the plan whose header is gate, SS (ps) and FF (ps) into gate -> corner -> ps.
proc trunk_plan {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set tables {}
    set rows {}
    set inside 0
    foreach line [concat $lines {{.. end}}] {
        if {[regexp {^\S} $line]} {
            if {$inside} {
                lappend tables $rows
            }
            set inside [regexp {^\.\. list-table::} $line]
            set rows {}
        } elseif {$inside && [regexp {^\s*\* - (.*)$} $line -> cell]} {
            lappend rows [list [string trim [string map {`` {}} $cell]]]
        } elseif {$inside && [llength $rows] && [regexp {^\s+- (.*)$} $line -> cell]} {
            lset rows end [concat [lindex $rows end] [list [string trim [string map {`` {}} $cell]]]]
        }
    }
    foreach rows $tables {
        if {[string tolower [lindex $rows 0]] ne {gate {ss (ps)} {ff (ps)}}} {
            continue
        }
        set plan {}
        foreach row [lrange $rows 1 end] {
            lassign $row gate slow fast
            if {[string is double -strict $slow] && [string is double -strict $fast]} {
                dict set plan $gate [dict create SS $slow FF $fast]
            }
        }
        return $plan
    }
    return ""
}

# CLOCK NETWORK
# The four taps are found by instance name; everything else by following the nets, since the tree
# builder renames them.
set tap_names {in gclk_in mem gclk_mem out gclk_out free clk_free}
set tap_cells {}
foreach {region pattern} {in u_clock_ctrl.u_icg_in.* mem u_clock_ctrl.u_icg_mem.*
                          out u_clock_ctrl.u_icg_out.* free u_clock_ctrl.u_free_buffer.*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        give_up "clock structure: [llength $cells] cells match $pattern, expected exactly one"
    }
    dict set tap_cells [get_full_name $cells] $region
    dict set tap_cell_of $region $cells
}

set cell_kinds {}
proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::cell_kinds $master]} {
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        if {$library_cell eq ""} {
            set kind unknown
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set kind repeater
        } elseif {[get_property $library_cell is_memory]} {
            set kind sram
        } else {
            set kind other
        }
        dict set ::cell_kinds $master $kind
    }
    dict get $::cell_kinds $master
}

proc output_net {cell} {
    get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]
}

# Walks from a net through buffers, inverters, the clock muxes and the taps, and files every clock pin
# under the tap above it, or under the label given for the part before the taps.
proc walk {net label} {
    set queue [list [list $net $label]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net label
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set kind [cell_kind $cell]
            if {[dict exists $::tap_cells $name]} {
                set region [dict get $::tap_cells $name]
                dict set ::tap_above $region $label
                lappend queue [list [output_net $cell] $region]
            } elseif {$kind eq "repeater" || [string match *clock_mux* $name]} {
                if {$label eq "trunk" && $kind eq "repeater"} {
                    incr ::trunk_cells
                }
                lappend queue [list [output_net $cell] $label]
            } elseif {[get_property $pin is_register_clock]} {
                lappend ::sinks [list $pin $label [expr {$kind eq "sram" ? "sram" : "flop"}]]
            } else {
                lappend ::other_loads [get_full_name $pin]
            }
        }
    }
}

set sinks {}
set other_loads {}
set tap_above {}
set trunk_cells 0
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        give_up "clock structure: no net on the $name pin"
    }
    get_nets [string map {\[ \\[ \] \\] * \\* ? \\?} [[$port getNet] getName]]
}

walk [port_net clk_core] trunk
walk [port_net pclk] pclk

# ARRIVALS
# OpenSTA's rising arrival at the pin with propagated clocks and the SDC's derates. Minimum, mean, maximum
# and skew are taken from the late arrivals, one set of delays. The early arrivals give the skew with the
# derates of both sides and no common-path credit, which is printed beside it.
proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set unclocked {}
set groups {}
foreach sink $sinks {
    lassign $sink pin label kind
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set entry [list [get_full_name $pin] $kind $late $early]
    dict lappend groups $label $entry
    if {$label ne "pclk"} {
        dict lappend groups clk_core $entry
    }
}

proc group_figures {entries} {
    set flops 0
    set srams 0
    set sum 0.0
    set late {}
    set early {}
    set flop_late {}
    foreach entry $entries {
        lassign $entry - kind pin_late pin_early
        incr [expr {$kind eq "sram" ? "srams" : "flops"}]
        set sum [expr {$sum + $pin_late}]
        lappend late $pin_late
        lappend early $pin_early
        if {$kind eq "flop"} {
            lappend flop_late $pin_late
        }
    }
    if {![llength $late]} {
        return [dict create flops 0 srams 0]
    }
    set figures [dict create flops $flops srams $srams min [tcl::mathfunc::min {*}$late] \
        mean [expr {$sum / [llength $late]}] max [tcl::mathfunc::max {*}$late]]
    dict set figures skew [expr {[dict get $figures max] - [dict get $figures min]}]
    dict set figures ocv_skew [expr {[dict get $figures max] - [tcl::mathfunc::min {*}$early]}]
    if {[llength $flop_late]} {
        dict set figures flop_mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
        dict set figures flop_skew [expr {[tcl::mathfunc::max {*}$flop_late] - [tcl::mathfunc::min {*}$flop_late]}]
    }
    return $figures
}

set figures {}
foreach label {in mem out free trunk clk_core pclk} {
    dict set figures $label [group_figures [expr {[dict exists $groups $label] ? [dict get $groups $label] : {}}]]
}

proc number {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.1f $value
}

proc figure {label key} {
    if {[dict exists $::figures $label $key]} {
        return [dict get $::figures $label $key]
    }
    return ""
}

# REGIONS
say "Clock report at $corner: $layout"
say "Parasitics $parasitics."
say "Arrivals are from the clock pin of the block, rising at the sink, propagated, with the derates of the SDC."
say "Minimum, mean, maximum and skew of the late arrivals. The OCV skew is the late maximum less the early"
say "minimum, with the derates on both sides and no common-path credit."
say "The SRAM has only a typical view at every corner, so figures at its pins are estimates."
say ""
say [format "%-9s %6s %6s %8s %8s %8s %8s %14s %12s" region flops srams min_ps mean_ps max_ps skew_ps skew_flops_ps \
    ocv_skew_ps]
foreach label {in mem out free trunk clk_core pclk} {
    if {$label eq "trunk" && ![dict exists $groups trunk]} {
        continue
    }
    say [format "%-9s %6d %6d %8s %8s %8s %8s %14s %12s" $label [figure $label flops] [figure $label srams] \
        [number [figure $label min]] [number [figure $label mean]] [number [figure $label max]] \
        [number [figure $label skew]] [number [figure $label flop_skew]] [number [figure $label ocv_skew]]]
}
say ""

# TAPS
set taps {}
say [format "%-9s %-36s %9s %10s %12s" tap cell input_ps output_ps through_ps]
foreach {region name} $tap_names {
    set cell [dict get $tap_cell_of $region]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set input [lindex $inputs 0]
    foreach pin $inputs {
        if {[get_property $pin is_clock]} {
            set input $pin
        }
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set input_arrival [expr {$input eq "" ? "" : [arrival $input max]}]
    set output_arrival [expr {$output eq "" ? "" : [arrival $output max]}]
    set through [expr {$input_arrival eq "" || $output_arrival eq "" ? "" : $output_arrival - $input_arrival}]
    dict set taps $name [dict create input $input_arrival output $output_arrival through $through \
        above [expr {[dict exists $tap_above $region] ? [dict get $tap_above $region] : "none"}]]
    say [format "%-9s %-36s %9s %10s %12s" $name [get_full_name $cell] [number $input_arrival] \
        [number $output_arrival] [number $through]]
}
set tap_arrivals [lmap {name tap} $taps { dict get $tap input }]
set tap_spread ""
if {"" ni $tap_arrivals} {
    set tap_spread [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]
}
say "Trunk: $trunk_cells buffers and inverters from the clock mux to the taps,\
    tap inputs spread [number $tap_spread] ps (late)."
say ""

# SRAM CLOCK PINS
# How far each SRAM pin runs ahead of the mean late arrival at the flops of its own region.
set srams {}
say [format "%-42s %-7s %10s %15s %9s" sram_pin region late_ps region_flops_ps ahead_ps]
foreach label {in mem out free trunk} {
    if {![dict exists $groups $label]} {
        continue
    }
    foreach entry [dict get $groups $label] {
        lassign $entry pin kind late
        if {$kind ne "sram"} {
            continue
        }
        set flop_mean [figure $label flop_mean]
        set ahead [expr {$flop_mean eq "" || $label eq "trunk" ? "" : $flop_mean - $late}]
        dict set srams $pin [dict create region $label late $late flop_mean $flop_mean ahead $ahead]
        say [format "%-42s %-7s %10s %15s %9s" $pin $label [number $late] [number $flop_mean] [number $ahead]]
    }
}
say ""

# GATED SHARE
# Every edge-triggered register, whichever clock reaches it.
set all_flops 0
set all_srams 0
foreach cell [all_registers -edge_triggered -cells] {
    incr [expr {[cell_kind $cell] eq "sram" ? "all_srams" : "all_flops"}]
}
set gated [expr {[figure in flops] + [figure mem flops] + [figure out flops]}]
set ungated [expr {[figure free flops] + [figure pclk flops]}]
set gated_share [expr {$all_flops ? 100.0 * $gated / $all_flops : 0.0}]
set ungated_share [expr {$all_flops ? 100.0 * $ungated / $all_flops : 0.0}]
say "Flops: $all_flops in all, $gated behind a regional gate ([format %.1f $gated_share]%),\
    $ungated on clk_free and pclk ([format %.1f $ungated_share]%), [figure trunk flops] straight off the trunk,\
    [llength $unclocked] clock pins without an arrival."
if {[llength $other_loads]} {
    say "Other loads on the clock network: [llength $other_loads], such as [lrange $other_loads 0 4]"
}
say ""

# CHECKS
set core_max [figure clk_core max]
check [expr {$core_max ne "" && $core_max <= 350 && ![llength $unclocked]}] \
    "insertion at most 350 ps at every clk_core flop and SRAM clock pin: [number $core_max] ps,\
    [llength $unclocked] pins without an arrival"

set core_skew [figure clk_core skew]
check [expr {$core_skew ne "" && $core_skew <= 80}] \
    "skew across clk_core with the SRAM pins at most 80 ps: [number $core_skew] ps"

set missing_taps [lmap {name tap} $taps { if {[dict get $tap above] eq "trunk"} continue; set name }]
check [expr {$tap_spread ne "" && $tap_spread <= 5 && ![llength $missing_taps]}] \
    "taps matched within 5 ps: [number $tap_spread] ps[expr {
        [llength $missing_taps] ? ", not on the trunk: $missing_taps" : ""}]"

set worst_ahead ""
set stray_srams {}
dict for {pin sram} $srams {
    if {[dict get $sram ahead] eq ""} {
        lappend stray_srams $pin
    } elseif {$worst_ahead eq "" || [dict get $sram ahead] > $worst_ahead} {
        set worst_ahead [dict get $sram ahead]
    }
}
set lost_srams [expr {$all_srams - [dict size $srams]}]
check [expr {$worst_ahead ne "" && $worst_ahead <= 15 && ![llength $stray_srams] && !$lost_srams}] \
    "SRAM clock pins at most 15 ps ahead of their region's flops: [number $worst_ahead] ps at worst[expr {
        [llength $stray_srams] ? ", behind no regional gate: $stray_srams" : ""}][expr {
        $lost_srams ? ", $lost_srams of $all_srams not reached from clk_core" : ""}]"

set plan [trunk_plan $::env(PLAN)]
set plan_misses {}
if {$plan eq ""} {
    check 0 "gate latency within 20 ps of the plan: no trunk plan in the plan"
} else {
    foreach {name tap} $taps {
        if {![dict exists $plan $name $corner]} {
            lappend plan_misses "$name not planned"
            continue
        }
        set planned [dict get $plan $name $corner]
        dict set taps $name planned $planned
        set output [dict get $tap output]
        if {$output eq "" || abs($output - $planned) > 20} {
            lappend plan_misses "$name [number $output] ps against $planned ps"
        }
    }
    check [expr {![llength $plan_misses]}] "gate latency within 20 ps of the plan: [expr {[llength $plan_misses] ?\
        [join $plan_misses {, }] : "all four within it"}]"
}

check [expr {$gated_share >= 90}] "at least 90% of flops behind a regional gate: [format %.1f $gated_share]%"

# SUMMARY
proc json_value {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    if {[string is double -strict $value]} {
        return [format %.2f $value]
    }
    return "\"$value\""
}

proc json_object {pairs} {
    string cat "{" [join [lmap {key value} $pairs { string cat "\"$key\": " $value }] ", "] "}"
}

set region_items {}
dict for {label values} $figures {
    lappend region_items $label [json_object [concat {*}[lmap {key value} $values { list $key [json_value $value] }]]]
}
set tap_items {}
dict for {name values} $taps {
    lappend tap_items $name [json_object [concat {*}[lmap {key value} $values { list $key [json_value $value] }]]]
}
set sram_items {}
dict for {pin values} $srams {
    lappend sram_items $pin [json_object [concat {*}[lmap {key value} $values { list $key [json_value $value] }]]]
}
set check_items [lmap {ok message} $outcomes {
    json_object [list result [json_value [expr {$ok ? "PASS" : "FAIL"}]] check [json_value $message]]
}]
set summary [open $reports/clock_$corner.json w]
puts $summary [json_object [list \
    corner [json_value $corner] layout [json_value $layout] parasitics [json_value $parasitics] \
    regions [json_object $region_items] taps [json_object $tap_items] tap_spread_ps [json_value $tap_spread] \
    trunk_cells $trunk_cells srams [json_object $sram_items] flops $all_flops gated_flops $gated \
    gated_percent [json_value $gated_share] free_and_pclk_percent [json_value $ungated_share] \
    unclocked_pins [llength $unclocked] checks "\[[join $check_items {, }]\]" failures $failures]]
close $summary

say "Clock report at $corner: $failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
