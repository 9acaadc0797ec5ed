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
