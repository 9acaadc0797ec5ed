foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 {*}[glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                 $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc check {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc microns {value} {
    format %.2f [ord::dbu_to_microns $value]
}

# SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [string map [list "\\\n" " "] [read $config]] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# OUTLINE
# Die and core are 3:2 with the long side south, within the snapping to whole sites and rows.
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    check [expr {abs($ratio - 1.5) < 0.01}] "$name [microns [$box dx]] x [microns [$box dy]] um, ratio [format %.3f $ratio] (3:2, long side south)"
}

# UTILIZATION
# Cells with taps, fill and decap aside, and the SRAMs, over the core. The core is sized for 54% once routed,
# after the cells grow 15% from the scan netlist; they take about a fifth of the core, so the placed design
# lands up to 3 points below 54%. Outside 50% to 56%, the core no longer follows the netlist, or placement
# grew the cells by over a quarter.
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain {}
set lockups {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } elseif {![regexp {^(FILLER|DECAP)} $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^DLL} $name] && [string match scan_lockup_latch* [$inst getName]]} {
        # The lockup latch that the scan stitching puts between the APB flops and the core flops of a chain.
        lappend lockups [$inst getName]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        incr flops
        if {![string match SDF* $name]} {
            lappend plain [$inst getName]
        }
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
check [expr {$utilization >= 50 && $utilization <= 56}] "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, SRAMs [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"

# SRAMS
# Tail banks at the north-west and head banks at the north-east, flush with the north edge and their
# side edge within a site or a row, the west column of each block mirrored (FN) and the east one native (N).
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set row [$site getHeight]
check [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"
foreach cache {tail head} {
    set banks [lsearch -all -inline -glob [lmap inst $srams { list [[$inst getBBox] xMin] $inst [$inst getName] }] "*${cache}_bank*"]
    set banks [lsort -integer -index 0 $banks]
    check [expr {[llength $banks] == 4}] "$cache cache has [llength $banks] banks"
    set columns [lsort -integer -unique [lmap bank $banks { lindex $bank 0 }]]
    check [expr {[llength $columns] == 2}] "$cache banks stand in [llength $columns] columns"
    foreach bank $banks {
        lassign $bank x inst name
        set box [$inst getBBox]
        set west [expr {$x == [lindex $columns 0]}]
        set wanted [expr {$west ? "MY" : "R0"}]
        check [expr {[$inst getOrient] eq $wanted}] "$name is [$inst getOrient] in the [expr {$west ? "west" : "east"}] column (wanted $wanted)"
        check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    }
    set edge_x [expr {$cache eq "tail" ? [lindex $columns 0] - [$core xMin] : [$core xMax] - ([lindex $columns 1] + [[[lindex $banks end 1] getMaster] getWidth])}]
    check [expr {$edge_x >= 0 && $edge_x < $step}] "$cache block [microns $edge_x] um from its side edge"
    set top [tcl::mathfunc::max {*}[lmap bank $banks { [[lindex $bank 1] getBBox] yMax }]]
    check [expr {[$core yMax] - $top >= 0 && [$core yMax] - $top < $row}] "$cache block [microns [expr {[$core yMax] - $top}]] um from the north edge"
    set box_of($cache) [list [lindex $columns 0] [tcl::mathfunc::min {*}[lmap bank $banks { [[lindex $bank 1] getBBox] yMin }]] \
        [expr {[lindex $columns 1] + [[[lindex $banks end 1] getMaster] getWidth]}] $top]
    set channel [expr {[lindex $columns 1] - [lindex $columns 0] - [[[lindex $banks 0 1] getMaster] getWidth]}]
    puts "NOTE $cache channel [microns $channel] um"
}
puts "NOTE trunk channel [microns [expr {[lindex $box_of(head) 0] - [lindex $box_of(tail) 2]}]] um"

# KEEP-OUTS
# No row comes within the halo of an SRAM.
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intrusions 0
foreach inst $srams {
    set box [$inst getBBox]
    foreach candidate [$block getRows] {
        set row_box [$candidate getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
                && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
            incr intrusions
        }
    }
}
check [expr {$halo_x > 0 && $halo_y > 0 && !$intrusions}] "keep-outs of [microns $halo_x] x [microns $halo_y] um round every SRAM, $intrusions rows inside them"

# PINS
# Each port on its planned edge: ingress west and dequeue east below the blocks, HBM write under the tail
# block and HBM read under the head block on the south edge, the rest north. Pins lie on M1 to M7.
set misplaced {}
set layers {}
set supplies {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name [lsort -unique [lmap pin $pins { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]"
        continue
    }
    incr signals
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    dict incr layers $layer
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" :
                    $y <= [$die yMin] + 1000 ? "south" : $y >= [$die yMax] - 1000 ? "north" : "inside"}]
    if {[string match in_* $name]} {
        set ok [expr {$edge eq "west" && $y < [lindex $box_of(tail) 1]}]
    } elseif {[string match deq_* $name]} {
        set ok [expr {$edge eq "east" && $y < [lindex $box_of(head) 1]}]
    } elseif {[string match hbm_wr_* $name]} {
        set ok [expr {$edge eq "south" && $x >= [lindex $box_of(tail) 0] && $x <= [lindex $box_of(tail) 2]}]
    } elseif {[string match hbm_* $name]} {
        set ok [expr {$edge eq "south" && $x >= [lindex $box_of(head) 0] && $x <= [lindex $box_of(head) 2]}]
    } else {
        set ok [expr {$edge eq "north"}]
    }
    set level [[[$block getTech] findLayer $layer] getRoutingLevel]
    if {!$ok || $level < 1 || $level > 7} {
        lappend misplaced "$name ($edge, $layer)"
    }
}
check [expr {[llength $supplies] == 2 && [lsort -unique [lmap supply $supplies { lrange $supply 1 end }]] eq "M7"}] "supply pins on M7 straps: $supplies"
check [expr {![llength $misplaced]}] "$signals pins on their planned edges and on M1 to M7 ($layers)[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 9]" : ""}]"

# SCAN
# Every flop is a scan flop, but for those that the flow leaves out of the chains by name (SCAN_EXCLUDE).
set excluded [dict get $settings SCAN_EXCLUDE]
set strays {}
foreach name $plain {
    set listed 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    if {$listed} {
        puts "NOTE left out of the chains: $name"
    } else {
        lappend strays $name
    }
}
foreach name $lockups {
    puts "NOTE lockup latch of a scan chain: $name"
}
check [expr {![llength $strays]}] "[expr {$flops - [llength $plain]}] of $flops flops are scan flops, [llength $plain] left out by SCAN_EXCLUDE ($excluded)[expr {[llength $strays] ? ", unlisted: [lrange $strays 0 9]" : ""}]"

# SPARE CELLS
# One full cluster at each point of the spare grid outside the SRAM keep-outs, and each cell within half a
# pitch of its point. Gates count in the region of the cluster's first flop, flops in their own.
source [file join [file dirname $::env(FLOW_CONFIG)] clock_branch.tcl]
set pitch [ord::microns_to_dbu [dict get $settings SPARE_PITCH]]
set clearance [ord::microns_to_dbu [dict get $settings SPARE_CLEARANCE]]
set expected [dict create tielo 1 tiehi 1 flop [dict get $settings SPARE_FLOPS]]
foreach entry [dict get $settings SPARE_GATES] {
    lassign [split $entry :] name count
    dict set expected [string tolower [lindex [split $name _] 0]] $count
}
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set spares {}
set off_grid {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> column row kind]} {
        continue
    }
    dict lappend spares "$column $row" [list $kind $inst]
    set box [$inst getBBox]
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > $pitch / 2 || abs(([$box yMin] + [$box yMax]) / 2 - $y) > $pitch / 2} {
        lappend off_grid [$inst getName]
    }
}
set missing {}
set incomplete {}
set clusters 0
set by_kind {}
set cluster_regions {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_first + $column * $pitch}]
        set y [expr {$y_first + $row * $pitch}]
        set kept 0
        foreach inst $srams {
            set box [$inst getBBox]
            if {$x >= [$box xMin] - $clearance && $x <= [$box xMax] + $clearance
                && $y >= [$box yMin] - $clearance && $y <= [$box yMax] + $clearance} {
                set kept 1
            }
        }
        if {$kept} {
            if {[dict exists $spares "$column $row"]} {
                lappend incomplete "$column $row (inside a keep-out)"
            }
            continue
        }
        if {![dict exists $spares "$column $row"]} {
            lappend missing "$column $row"
            continue
        }
        set counts {}
        set region none
        foreach entry [lsort -index 0 [dict get $spares "$column $row"]] {
            lassign $entry kind inst
            dict incr counts $kind
            if {$kind eq "flop"} {
                set flop_region [clock_branch [[$inst findITerm CLK] getNet]]
                dict incr by_kind "flop $flop_region"
                if {[string match *_flop_0 [$inst getName]]} {
                    set region $flop_region
                }
            }
        }
        if {[lsort -stride 2 $counts] ne [lsort -stride 2 $expected]} {
            lappend incomplete "$column $row"
        }
        dict for {kind count} $counts {
            if {$kind ni {flop tielo tiehi}} {
                dict incr by_kind "$kind $region" $count
            }
        }
        dict incr cluster_regions $region
        incr clusters
    }
}
set regions [lsort -unique [lmap key [dict keys $by_kind] { lindex $key 1 }]]
foreach kind [lsort [lsort -unique [lmap key [dict keys $by_kind] { lindex $key 0 }]]] {
    puts "NOTE spares $kind: [join [lmap region $regions { format "%s %d" $region [expr {[dict exists $by_kind "$kind $region"] ? [dict get $by_kind "$kind $region"] : 0}] }] {, }]"
}
check [expr {![llength $missing] && ![llength $incomplete] && $clusters > 0}] \
    "$clusters spare clusters on the [ord::dbu_to_microns $pitch] um grid, by first flop's region: $cluster_regions[expr {[llength $missing] ? ", missing cluster at grid points: [lrange $missing 0 9]" : ""}][expr {[llength $incomplete] ? ", incomplete cluster at: [lrange $incomplete 0 9]" : ""}]"
check [expr {![llength $off_grid]}] "spare cells within half a pitch of their grid point[expr {[llength $off_grid] ? ", not: [lrange $off_grid 0 9]" : ""}]"
set flop_regions {}
foreach key [dict keys $by_kind] {
    if {[lindex $key 0] eq "flop"} {
        lappend flop_regions [lindex $key 1]
    }
}
set flop_regions [lsort -unique $flop_regions]
check [expr {$flop_regions eq [lsort {clk_free gclk_in gclk_mem gclk_out pclk_root}]}] "spare flops on every clock region: $flop_regions"

# ROUTING LAYERS
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
check [expr {[regexp {^M[1-7]$} $lowest] && $highest eq "M7"}] "signal routing on $lowest to $highest (M1 to M7)"

if {$failures} {
    puts "FAIL $failures checks of the floorplan"
    exit 1
}
puts "PASS floorplan"
