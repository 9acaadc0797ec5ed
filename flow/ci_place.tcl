foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "CI FAIL: $message"
    incr failures
}

# CONSTRAINTS
# The timer only warns of a name in the SDC that matches nothing, so each pattern of each query is tried alone here.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set words $args
        while {[llength $words]} {
            set words [lassign $words word]
            if {$word in {-filter -of_objects}} {
                set words [lrange $words 1 end]
            } elseif {![string match -* $word]} {
                foreach pattern $word {
                    if {![llength [original_COMMAND -quiet $pattern]]} {
                        fail "COMMAND $pattern in [file tail $::sdc] matches nothing"
                    }
                }
            }
        }
        original_COMMAND {*}$args
    }]
}
set sdc $::env(SDC)
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
if {[regexp {(\d+) unconstrained endpoint} $setup_text -> count]} {
    fail "$count unconstrained endpoints in [file tail $sdc]"
    puts $setup_text
}

# MACROS
# Each SRAM is placed and fixed, inside the core, clear of the others, on the site grid across the rows and,
# up the rows, where its pins (M4 shapes on one edge) lie on M4 tracks, as the floorplan puts it.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set track_ys [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set track_offset [expr {[lindex $track_ys 0] % $track_pitch}]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "SRAM $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "SRAM $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
        fail "SRAM $name is off the site grid"
    }
    set pin_box [lindex [[lindex [[lindex [[$inst getMaster] getMTerms] 0] getMPins] 0] getGeometry] 0]
    set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($pin_y - $track_offset) % $track_pitch} {
        fail "SRAM $name has its pins off the M4 tracks"
    }
    foreach other $srams {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            fail "SRAMs $name and $other_name overlap"
        }
    }
    lappend srams [list $name $box]
}
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs, not 8"
}
set report $::env(LOGS)/check_placement_$::env(MODE).rpt
file delete $report
if {[catch {check_placement -verbose -report_file_name $report} message]} {
    fail "check_placement: $message"
}
if {[file exists $report] && [file size $report]} {
    fail "placement faults, see $report"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each net reaches all of them over the grid.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {[catch {check_power_grid -net $net} message]} {
        fail "$net: $message"
    }
}

if {$failures} {
    puts "CI FAIL: $failures faults in mode $::env(MODE)"
    exit 1
}
puts "CI PASS: mode $::env(MODE), [llength $srams] SRAMs fixed and legal, supplies connected"
