set corner $::env(CORNER)
set mode $::env(MODE)
set failures {}

# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set layout $::env(LATENCY_LAYOUT)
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
read_spef $::env(SPEF)

# PARASITICS
# Every driver that has a load must carry the extracted parasitics. The only drivers that the sign-off's
# extraction leaves bare are unread inputs and unused cell outputs, so any other one means a SPEF of
# another layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL the parasitic annotation report could not be read"
    exit 1
}
if {$partial} {
    lappend failures "$partial drivers with parasitics for part of their net"
}

proc exact {name} {
    string map {\[ \\[ \] \\] * \\* ? \\?} $name
}
set listed 0
set bare {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr listed
    set driver [get_pins -quiet [exact $name]]
    if {$driver eq ""} {
        set driver [get_ports -quiet [exact $name]]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$driver eq ""} {
        lappend bare $name
    } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        lappend bare $name
    }
}
if {$listed != $unannotated} {
    lappend failures "$unannotated drivers without parasitics, of which $listed could be read by name"
}
if {[llength $bare]} {
    lappend failures "[llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 4]"
}

# CLOCK PINS
proc clock_pin {cell} {
    get_pins -quiet -of_objects $cell -filter "is_register_clock==1"
}

proc add_clocks {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] ni $::clocks} {
            lappend ::clocks [get_name $clock]
        }
    }
}

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

# PORTS
# An input is followed to the pins that check it, and an output back to the pins that launch it. Set and
# clear pins belong to the reset synchronizers, whose bound ignores clock latency, so they get no figure.
set rows {}
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name port
    set direction [get_property $port direction]
    set registers {}
    set resets {}
    set through {}
    set blocked {}
    set unclocked {}
    if {$direction in {power ground}} {
        lappend rows [list $name $direction supply "" 0 "" "" "" ""]
        continue
    }
    if {[dict exists $clock_ports $name]} {
        lappend rows [list $name $direction clock [dict get $clock_ports $name] 0 "" "" "" ""]
        continue
    }
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only]
    } else {
        set ends [get_fanin -to $port -startpoints_only]
    }
    foreach end $ends {
        set end_name [get_full_name $end]
        if {$end_name eq $name} {
            continue
        }
        if {[$end is_top_level_port]} {
            lappend through $end_name
            continue
        }
        set cell [get_cells -of_objects $end]
        if {[get_property $end lib_pin_name] in {SETN RESETN}} {
            dict set resets [get_full_name $cell] [clock_pin $cell]
            continue
        }
        set clock [clock_pin $cell]
        if {![llength $clock]} {
            lappend blocked $end_name
            continue
        }
        dict set registers [get_full_name $cell] $clock
    }

    set early {}
    set late {}
    set clocks {}
    dict for {cell clock} $registers {
        set low [arrival $clock min]
        set high [arrival $clock max]
        if {$low eq "" || $high eq ""} {
            lappend unclocked [get_full_name $clock]
            continue
        }
        lappend early $low
        lappend late $high
        add_clocks $clock
    }
    if {[llength $unclocked]} {
        lappend failures "$name reaches [llength $unclocked] register pins without a clock arrival,\
            such as [lrange $unclocked 0 2]"
    }

    if {[llength $early]} {
        set kind register
        set low [format %.1f [tcl::mathfunc::min {*}$early]]
        set high [format %.1f [tcl::mathfunc::max {*}$late]]
    } else {
        set low ""
        set high ""
        if {[dict size $resets]} {
            set kind reset
            foreach clock [dict values $resets] {
                add_clocks $clock
            }
        } elseif {[llength $through]} {
            set kind through
        } elseif {[llength $blocked]} {
            set kind blocked
        } elseif {$direction eq "input"} {
            set held [expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}}]
            set kind [expr {$held ? "static" : "unread"}]
        } else {
            set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
            set kind [expr {$held ? "constant" : "undriven"}]
        }
    }
    set detail [lsort -unique $through]
    if {$kind eq "blocked"} {
        set detail [lsort -unique $blocked]
    } elseif {$kind eq "reset"} {
        set detail [lsort -unique [lmap cell [dict keys $resets] { regsub {\.stage[0-9]+.*$} $cell {} }]]
    }
    lappend rows [list $name $direction $kind [join [lsort $clocks] ,] [dict size $registers] $low $high \
        [join $detail ,] [join [dict keys $registers] " "]]
}

# REPORT
set out [open $::env(OUT) w]
puts $out [join {mode corner port direction kind clocks registers min_ps max_ps detail cells} \t]
foreach row $rows {
    puts $out [join [list $mode $corner {*}$row] \t]
}
close $out

set counts {}
foreach row $rows {
    dict incr counts [lindex $row 2]
}
set summary [lmap {kind count} $counts { string cat "$count $kind" }]
puts "Port latency $mode $corner: [llength $rows] ports, [join $summary {, }]"
foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
