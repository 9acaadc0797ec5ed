set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set step [ord::dbu_to_microns [$site getWidth]]
set row [ord::dbu_to_microns [$site getHeight]]

# AREAS FROM THE NETLIST
# Each plain flop is counted at the area of its scan twin, since the swap follows the floorplan.
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set flops 0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr srams
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge rest]} {
        set twin [$db findMaster SDF$edge$rest]
        set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}

# CORE
# Utilization is that of the routed design: cells with taps, and the SRAMs, over the core.
# The taps depend on the core, so the size is found in a few rounds. The growth from the scan netlist to
# the routed cells is the frozen design's measured one (12,110 um2 routed over 10,982 um2).
set utilization 0.54
set growth 1.103
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]
set taps 0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($macro_area + $growth * $scan_area + $taps * $tap_area) / $utilization}]
    set width [expr {sqrt(1.5 * $core_area)}]
    set height [expr {$width / 1.5}]
    # two end caps and a tap every 2 x TAP_DISTANCE in each row, alternate rows offset by TAP_DISTANCE
    set taps [expr {round($height / $row) * (2 + $width / (2.0 * $::env(TAP_DISTANCE)))}]
}
set width [expr {round($width / $step) * $step}]
set height [expr {round($height / $row) * $row}]

# The outline went to chip integration with the frozen design, so a later netlist keeps it: 4,851 sites
# by 647 rows. The size derived above is still printed, so that a netlist that has outgrown it shows.
set derived_width $width
set derived_height $height
set width [expr {4851 * $step}]
set height [expr {647 * $row}]

# DIE
# Margins of whole sites and rows, in the same 3:2 ratio.
set margin_x [expr {60 * $step}]
set margin_y [expr {8 * $row}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts "Floorplan: $srams SRAMs [format %.1f $macro_area] um2, cells [format %.1f $cell_area] um2 ($flops flops), scan netlist [format %.1f $scan_area] um2"
puts "Floorplan: taps about [expr {round($taps)}] ([format %.1f [expr {$taps * $tap_area}]] um2)"
puts "Floorplan: derived core [format %.2f $derived_width] x [format %.2f $derived_height] um"
puts "Floorplan: core [format %.2f $width] x [format %.2f $height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "Floorplan: planned utilization [format %.1f [expr {100 * ($macro_area + $growth * $scan_area + $taps * $tap_area) / ($width * $height)}]]%"
