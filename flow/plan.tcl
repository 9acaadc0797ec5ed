proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Boxes of the plan in database units, from the core, the SRAM and TRUNK_CHANNEL: tail banks at the
# north-west and head banks at the north-east, two columns of two in each block, the trunk channel
# between the blocks and the port strip below them.
proc floorplan_plan {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set x1 [$core xMax]
    set y1 [$core yMax]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set row [$site getHeight]
    set master [[lindex [sram_instances] 0] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set trunk [ord::microns_to_dbu $::env(TRUNK_CHANNEL)]

    # COLUMNS
    # Every bank sits on the site grid, so a bank that is flush with an edge may stand off it by less than a site.
    set channel [expr {(($x1 - $x0) - 4 * $width - $trunk) / 2}]
    set tail_west $x0
    set tail_east [expr {$x0 + (($width + $channel) / $step) * $step}]
    set head_east [expr {$x0 + (($x1 - $width - $x0) / $step) * $step}]
    set head_west [expr {$x0 + (($head_east - $channel - $width - $x0) / $step) * $step}]

    # ROWS OF BANKS
    # Likewise on row boundaries, which leaves slivers under a row high above and between the banks.
    set top [expr {$y0 + (($y1 - $height - $y0) / $row) * $row}]
    set bottom [expr {$y0 + (($top - $height - $y0) / $row) * $row}]

    dict set plan core [list $x0 $y0 $x1 $y1]
    dict set plan columns tail [list $tail_west $tail_east]
    dict set plan columns head [list $head_west $head_east]
    dict set plan rows [list $top $bottom]
    dict set plan sram [list $width $height]
    dict set plan tail [list $x0 $bottom [expr {$tail_east + $width}] $y1]
    dict set plan head [list $head_west $bottom $x1 $y1]
    dict set plan trunk [list [expr {$tail_east + $width}] $bottom $head_west $y1]
    dict set plan strip [list $x0 $y0 $x1 $bottom]
    return $plan
}

# Instances of the design whose names match the pattern.
proc instances {pattern} {
    lsearch -all -inline -glob -index 1 [lmap inst [[ord::get_db_block] getInsts] { list $inst [$inst getName] }] $pattern
}

# Area-weighted centre of a list of boxes {x0 y0 x1 y1}.
proc centroid {boxes} {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set total [expr {$total + $area}]
        set sum_x [expr {$sum_x + $area * ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + $area * ($y0 + $y1) / 2}]
    }
    list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]
}

# Puts the cell on the free row site nearest to x y and fixes it there.
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set reach [ord::microns_to_dbu 50]
    set taken {}
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {[$other isPlaced] && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach
                && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs([$box yMin] + [$box dy] / 2 - $y)}] $row
    }]
    set best {}
    foreach entry [lsort -real -index 0 $rows] {
        lassign $entry distance_y row
        if {$best ne "" && $distance_y >= [lindex $best 0]} {
            break
        }
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y0 [$box yMin]
        set row_y1 [$box yMax]
        set start [expr {$row_x0 + (max($row_x0, min($row_x1 - $width, $x - $width / 2)) - $row_x0) / $step * $step}]
        set found 0
        for {set offset 0} {!$found && $offset < 1000} {incr offset} {
            foreach site_x [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$site_x < $row_x0 || $site_x + $width > $row_x1} {
                    continue
                }
                set free 1
                foreach other $taken {
                    lassign $other other_x0 other_y0 other_x1 other_y1
                    if {$site_x < $other_x1 && $site_x + $width > $other_x0 && $row_y0 < $other_y1 && $row_y1 > $other_y0} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {$distance_y + abs($site_x + $width / 2 - $x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $site_x $row_y0 [$row getOrient]]
                    }
                    set found 1
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "No free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]"
    }
    lassign $best - site_x row_y orientation
    $inst setOrient $orientation
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    puts "Clock cell [$inst getName] ([$master getName]) at [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $row_y]"
}
