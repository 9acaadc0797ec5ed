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
