source [file join [file dirname [info script]] plan.tcl]

set plan [floorplan_plan]
lassign [dict get $plan rows] top bottom

# M4 TRACKS
# The SRAM pins are M4 shapes on the west edge, so each bank's y is lowered onto the nearest position that
# puts the pins on M4 tracks, or the router finds no access to them.
set block [ord::get_db_block]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set track_ys [$grid getGridY]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set track_offset [expr {[lindex $track_ys 0] % $track_pitch}]
set master [[lindex [sram_instances] 0] getMaster]
set pin_box [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_track {y} {
    upvar track_pitch pitch track_offset offset pin_offset pin
    expr {(($y + $pin - $offset) / $pitch) * $pitch + $offset - $pin}
}

# Bank n of each cache: columns 0-1 and 2-3, the lower number at the top.
# The west column is mirrored (FN, pins east) and the east column native (N, pins west), so both face the channel.
foreach inst [sram_instances] {
    set name [$inst getName]
    if {![regexp {(tail|head)_bank(\d)} $name -> cache bank]} {
        error "SRAM $name belongs to no cache bank"
    }
    lassign [dict get $plan columns $cache] west east
    set x [expr {$bank < 2 ? $west : $east}]
    set y [on_track [expr {$bank % 2 ? $bottom : $top}]]
    set orientation [expr {$bank < 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -orientation $orientation -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setPlacementStatus FIRM
    puts "Macro $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]"
}
