source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [floorplan_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan tail] - block_y0 tail_x1
lassign [dict get $plan head] head_x0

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

# CLOCK MUXES AT THE NORTH CLOCK PINS
foreach {pattern port} {*u_core_clock_mux*u_cell clk_core *u_apb_clock_mux*u_cell pclk} {
    set pin [[$block findBTerm $port] getBBox]
    foreach {inst name} [concat {*}[instances $pattern]] {
        place_fixed $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] $core_y1
    }
}

# REGIONS
# Each gate stands at the centre of the cells that it clocks, as the floorplan places them.
# The port strip holds, from west to east: ingress, spill, queue state, refill and dequeue.
set half_tail [expr {$core_x0 + ($tail_x1 - $core_x0) / 2}]
set half_head [expr {$head_x0 + ($core_x1 - $head_x0) / 2}]
dict set regions in [list [dict get $plan tail] [list $core_x0 $core_y0 $half_tail $block_y0]]
dict set regions mem [list [list $half_tail $core_y0 $tail_x1 $block_y0] [list $head_x0 $core_y0 $half_head $block_y0]]
dict set regions out [list [dict get $plan head] [list $half_head $core_y0 $core_x1 $block_y0]]
dict set regions free [list [dict get $plan trunk]]

# GATES, THE FREE BUFFER AND THE ENABLE FLOPS
foreach {region gate} {in *u_icg_in*u_cell mem *u_icg_mem*u_cell out *u_icg_out*u_cell free *u_free_buffer*u_cell} {
    lassign [centroid [dict get $regions $region]] x y
    puts "Clock region $region: centre [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    foreach {inst name} [concat {*}[instances $gate]] {
        place_fixed $inst $x $y
        set location [$inst getLocation]
        foreach {flop name} [concat {*}[instances *u_clock_ctrl*enable_$region*]] {
            if {[regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} {
                place_fixed $flop [lindex $location 0] [lindex $location 1]
            }
        }
    }
}
