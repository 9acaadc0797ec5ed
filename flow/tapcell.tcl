# TAPS AND KEEP-OUTS
# Rows are cut MACRO_ROWS_HALO_X and _Y around each SRAM, which keeps cells off its pin edge.
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL MOUTHS
# Soft blockages below each channel between the bank columns keep global placement from packing cells where
# the channel's buses turn south into the port strip.
source [file join [file dirname [info script]] plan.tcl]
set plan [floorplan_plan]
set depth [ord::microns_to_dbu $::env(CHANNEL_MOUTH_DEPTH)]
foreach cache {tail head} {
    lassign [dict get $plan columns $cache] west east
    lassign [dict get $plan sram] width
    lassign [dict get $plan $cache] - bottom
    set box [list [expr {$west + $width}] [expr {$bottom - $depth}] $east $bottom]
    create_blockage -soft -region [lmap value $box { ord::dbu_to_microns $value }]
    puts "Channel mouth blockage $cache: [lmap value $box { ord::dbu_to_microns $value }]"
}

# PIN EDGES
# More than 500 M4 pins leave each SRAM's pin edge, and their escapes need the routing beside it, so the
# strip along that edge takes cells at a lower density only. It starts past the end caps of the rows,
# which a blockage must not cover, with a micron to spare for the rows cut on the site grid.
set strip [ord::microns_to_dbu $::env(PIN_EDGE_DEPTH)]
set halo [ord::microns_to_dbu [expr {$::env(MACRO_ROWS_HALO_X) + 1}]]
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x0 [expr {[$box xMin] - $halo - $strip}]
        set x1 [expr {[$box xMin] - $halo}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {[$box xMax] + $halo + $strip}]
    }
    set region [lmap value [list $x0 [$box yMin] $x1 [$box yMax]] { ord::dbu_to_microns $value }]
    create_blockage -region $region -max_density $::env(PIN_EDGE_DENSITY)
    puts "Pin edge blockage [$inst getName]: $region at $::env(PIN_EDGE_DENSITY)%"
}
