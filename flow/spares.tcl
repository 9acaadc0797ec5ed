source [file join $::env(HOOKS_DIR) clock_branch.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set clearance [ord::microns_to_dbu $::env(SPARE_CLEARANCE)]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# GRID
# Points at the pitch, centred on the core, so that each point serves the square of one pitch around it.
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# SRAM keep-outs
set ::keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

proc in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# REGIONS
# Scan flops counted by clock region in each grid square.
set region_names {gclk_in gclk_in gclk_mem gclk_mem gclk_out gclk_out clk_free clk_free pclk_root pclk}
set region_nets {}
set census {}
set flop_places {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set branch [clock_branch $clock]
    if {![dict exists $region_names $branch]} {
        continue
    }
    set region [dict get $region_names $branch]
    if {![dict exists $region_nets $region]} {
        dict set region_nets $region $clock
    }
    lassign [$inst getLocation] x y
    lappend flop_places [list $x $y $region]
    set column [expr {int(floor(double($x - $x_first + $pitch / 2) / $pitch))}]
    set row [expr {int(floor(double($y - $y_first + $pitch / 2) / $pitch))}]
    dict incr census "$column $row $region"
}
foreach region [lsort -unique [dict values $region_names]] {
    if {![dict exists $region_nets $region]} {
        error "Spares: no scan flop found in clock region $region"
    }
}

# CLUSTER CONTENTS
# Inputs of NAND gates and OR-AND gates go to the tie-high cell and all others to the tie-low cell, so
# that both constants stand in every cluster for the change that uses it.
set gates {}
foreach entry $::env(SPARE_GATES) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "Spares: no cell $name"
    }
    lappend gates $master $count
}
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set low_master [$db findMaster TIELOx1_ASAP7_75t_R]
set high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

proc kind {master} {
    string tolower [lindex [split [$master getName] _] 0]
}

# Places a cell in the cluster's block of rows, left to right and then upwards, for the legalizer.
proc place_in_cluster {inst} {
    set width [[$inst getMaster] getWidth]
    if {$::cursor_x + $width > $::cluster_x + $::cluster_width} {
        set ::cursor_x $::cluster_x
        incr ::cursor_y $::row_height
    }
    $inst setLocation $::cursor_x $::cursor_y
    $inst setPlacementStatus PLACED
    incr ::cursor_x $width
}

# CLUSTERS
set ::cluster_width [ord::microns_to_dbu $::env(SPARE_CLUSTER_WIDTH)]
set clusters 0
set skipped 0
set cells 0
set area 0
set flops_by_region {}
set cluster_places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_first + $column * $pitch}]
        set y [expr {$y_first + $row * $pitch}]
        if {[in_keepout $x $y]} {
            incr skipped
            continue
        }
        set prefix spare_${column}_$row
        set ::cluster_x [expr {$x - $::cluster_width / 2}]
        set ::cursor_x $::cluster_x
        set ::cursor_y [expr {$y - 2 * $::row_height}]

        # Ties
        set low [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        foreach {master net name} [list $low_master $low tielo $high_master $high tiehi] {
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            [$inst findITerm [expr {$name eq "tielo" ? "L" : "H"}]] connect $net
            $inst setDoNotTouch 1
            place_in_cluster $inst
            incr cells
            incr area [expr {[$master getWidth] * [$master getHeight]}]
        }

        # Gates
        foreach {master count} $gates {
            set tie [expr {[regexp {^(nand|oa)} [kind $master]] ? $high : $low}]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_[kind $master]_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
                $inst setDoNotTouch 1
                place_in_cluster $inst
                incr cells
                incr area [expr {[$master getWidth] * [$master getHeight]}]
            }
        }

        # Flops on the leaf clocks of the two regions with most flops in this square, or of the nearest flop's
        # region where the square has none
        set ranked {}
        dict for {key count} $census {
            lassign $key c r region
            if {$c == $column && $r == $row} {
                lappend ranked [list $region $count]
            }
        }
        set ranked [lsort -integer -decreasing -index 1 $ranked]
        if {![llength $ranked]} {
            set nearest {}
            foreach place $flop_places {
                lassign $place flop_x flop_y region
                lappend nearest [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $region]
            }
            set ranked [list [list [lindex [lsort -integer -index 0 $nearest] 0 1] 0]]
        }
        set regions [list [lindex $ranked 0 0] [lindex $ranked [expr {[llength $ranked] > 1}] 0]]
        for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
            set region [lindex $regions [expr {min($index, 1)}]]
            set inst [odb::dbInst_create $block $flop_master ${prefix}_flop_$index]
            set output [odb::dbNet_create $block ${prefix}_flop_${index}_q]
            [$inst findITerm CLK] connect [dict get $region_nets $region]
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $output
            place_in_cluster $inst
            dict incr flops_by_region $region
            incr cells
            incr area [expr {[$flop_master getWidth] * [$flop_master getHeight]}]
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        lappend cluster_places [list $x $y $prefix $regions]
        incr clusters
    }
}

# REGIONS WITHOUT A SPARE FLOP
# A region whose flops lead in no square (the few pclk flops, say) takes over the last flop of the cluster
# nearest to the centre of its flops.
foreach region [lsort -unique [dict values $region_names]] {
    if {[dict exists $flops_by_region $region]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach place $flop_places {
        lassign $place flop_x flop_y flop_region
        if {$flop_region eq $region} {
            set sum_x [expr {$sum_x + $flop_x}]
            set sum_y [expr {$sum_y + $flop_y}]
            incr count
        }
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set last [expr {$::env(SPARE_FLOPS) - 1}]
    set nearest {}
    foreach place $cluster_places {
        lassign $place x y prefix regions
        lappend nearest [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $prefix \
            [lindex $regions [expr {min($last, 1)}]]]
    }
    lassign [lindex [lsort -real -index 0 $nearest] 0] distance prefix previous
    set inst [$block findInst ${prefix}_flop_$last]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [dict get $region_nets $region]
    dict incr flops_by_region $previous -1
    dict incr flops_by_region $region
    puts "Spares: ${prefix}_flop_$last moved from $previous to $region, [format %.1f [expr {$distance / [$block getDbUnitsPerMicron]}]] um from the centre of its flops"
}

foreach region [lsort -unique [dict values $region_names]] {
    if {![dict exists $flops_by_region $region] || [dict get $flops_by_region $region] == 0} {
        error "Spares: no spare flop on clock region $region"
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Spares: %d clusters of %d cells on a %s um grid of %d x %d, %d points in SRAM keep-outs, %.1f um2" \
    $clusters [expr {$cells / $clusters}] $::env(SPARE_PITCH) $columns $rows $skipped \
    [expr {double($area) / $dbu / $dbu}]]
puts "Spares: flops by region [lsort -stride 2 $flops_by_region]"
