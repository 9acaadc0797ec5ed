source [file join [file dirname [info script]] plan.tcl]

set plan [floorplan_plan]
lassign [dict get $plan rows] top bottom

# Bank n of each cache: columns 0-1 and 2-3, the lower number at the top.
# The west column is mirrored (FN, pins east) and the east column native (N, pins west), so both face the channel.
foreach inst [sram_instances] {
    set name [$inst getName]
    if {![regexp {(tail|head)_bank(\d)} $name -> cache bank]} {
        error "SRAM $name belongs to no cache bank"
    }
    lassign [dict get $plan columns $cache] west east
    set x [expr {$bank < 2 ? $west : $east}]
    set y [expr {$bank % 2 ? $bottom : $top}]
    set orientation [expr {$bank < 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -orientation $orientation -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setPlacementStatus FIRM
    puts "Macro $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]"
}
