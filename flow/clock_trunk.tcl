source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set trunk_cell $::env(TRUNK_BUFFER)

# Clock input pin of an instance: the gates' CLK, the free buffer's A.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ROOT AND TAPS
set mux [lindex [concat {*}[instances *u_core_clock_mux*u_cell]] 0]
set root [[$mux findITerm Y] getNet]
foreach {region pattern} {in *u_icg_in*u_cell mem *u_icg_mem*u_cell out *u_icg_out*u_cell free *u_free_buffer*u_cell} {
    set inst [lindex [concat {*}[instances $pattern]] 0]
    set pin [clock_input $inst]
    if {[$pin getNet] ne $root} {
        error "Tap $region ([$inst getName]) is not on [$root getName]"
    }
    dict set taps $region $pin
}
set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] != 4} {
    error "[$root getName] drives [llength $loads] pins, not the four taps"
}

# PLACES
# The spine runs down the trunk channel from the mux to a junction level with the in and out gates;
# from there one buffer for each tap drives its branch.
lassign [iterm_centre [$mux findITerm Y]] mux_x mux_y
lassign [iterm_centre [dict get $taps in]] - in_y
lassign [iterm_centre [dict get $taps out]] - out_y
set junction_x $mux_x
set junction_y [expr {($in_y + $out_y) / 2}]
set step [ord::microns_to_dbu 2]

# SPINE
set spine_root [insert_buffer -net [$root getName] -buffer_cell $trunk_cell -buffer_name trunk_root \
    -net_name trunk_spine -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns [expr {$mux_y - $step}]]]]
set spine_root [$block findInst [get_name $spine_root]]
place_fixed $spine_root $mux_x [expr {$mux_y - 2 * $step}]
set spine [[$spine_root findITerm Y] getNet]

set junction [insert_buffer -net [$spine getName] -buffer_cell $trunk_cell -buffer_name trunk_junction \
    -net_name trunk_branches -location [list [ord::dbu_to_microns $junction_x] [ord::dbu_to_microns $junction_y]]]
set junction [$block findInst [get_name $junction]]
place_fixed $junction $junction_x $junction_y
set branches [[$junction findITerm Y] getNet]

# BRANCHES
set trunk_nets [list [$root getName] [$spine getName] [$branches getName]]
set trunk_cells [list [$spine_root getName] [$junction getName]]
foreach {region dx dy} {in -1 0 out 1 0 mem 0 -1 free 0 1} {
    set pin [dict get $taps $region]
    set x [expr {$junction_x + $dx * 2 * $step}]
    set y [expr {$junction_y + $dy * 2 * $step}]
    set buffer [insert_buffer -load_pins [list [pin_name $pin]] -buffer_cell $trunk_cell -buffer_name trunk_$region \
        -net_name trunk_$region -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set buffer [$block findInst [get_name $buffer]]
    place_fixed $buffer $x $y
    dict set branch_buffers $region $buffer
    lappend trunk_nets [[$pin getNet] getName]
    lappend trunk_cells [$buffer getName]
}

# ROUTING RULES
# The trunk is routed on M6 and M7 at double width and spacing, to keep its delay low and its coupling small.
create_ndr -name trunk_double -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr trunk_double -net $net
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# MATCHING
# Branch buffers are sized until the four taps see the clock within the tolerance: the latest branch
# gets the next larger cell and the earliest the next smaller one.
set sizes $::env(TRUNK_SIZES)
set tolerance $::env(TRUNK_MATCH)
set_propagated_clock [all_clocks]
proc tap_spread {taps} {
    estimate_parasitics -placement
    set times [lmap {region pin} $taps { get_property [get_pins [pin_name $pin]] arrival_max_rise }]
    list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $times
}

lassign [tap_spread $taps] spread times
puts [format "Trunk match: taps %s, spread %.1f ps" [lmap time $times { format %.1f $time }] $spread]
for {set round 0} {$round < 20 && $spread > $tolerance} {incr round} {
    set best {}
    foreach {region buffer} $branch_buffers {
        set current [[$buffer getMaster] getName]
        set index [lsearch $sizes $current]
        foreach next [list [lindex $sizes [expr {$index - 1}]] [lindex $sizes [expr {$index + 1}]]] {
            if {$next eq ""} {
                continue
            }
            replace_cell [get_cells [$buffer getName]] $next
            set trial [lindex [tap_spread $taps] 0]
            if {$best eq "" || $trial < [lindex $best 0]} {
                set best [list $trial $buffer $next]
            }
            replace_cell [get_cells [$buffer getName]] $current
        }
    }
    if {$best eq "" || [lindex $best 0] >= $spread} {
        break
    }
    lassign $best - buffer next
    replace_cell [get_cells [$buffer getName]] $next
    lassign [tap_spread $taps] spread times
    puts [format "Trunk match: %s to %s, taps %s, spread %.1f ps" [$buffer getName] $next \
        [lmap time $times { format %.1f $time }] $spread]
}
estimate_parasitics -placement

# KEEP
# Repairs and the tree builder leave the trunk alone.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
foreach name $trunk_cells {
    set inst [$block findInst $name]
    puts "Trunk cell $name ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]"
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops. They are
# taken off here and hung on their region's leaf nets once the trees stand.
set ::sram_clock_pins {}
foreach inst [sram_instances] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

# LEAF TREES
# The tree builder works below the taps and on the APB clock; the trunk above them stays as built here.
set leaf_nets {}
foreach pin {*u_icg_in*u_cell/GCLK *u_icg_mem*u_cell/GCLK *u_icg_out*u_cell/GCLK *u_free_buffer*u_cell/Y
        *u_apb_clock_mux*u_cell/Y} {
    lappend leaf_nets [get_name [get_nets -of_objects [get_pins $pin]]]
}
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)]
puts "Clock: leaf trees on $leaf_nets"
