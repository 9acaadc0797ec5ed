source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [floorplan_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan tail] - block_y0 tail_x1
lassign [dict get $plan head] head_x0

# CLOCK FLAVOUR
# The muxes, gates and the free buffer sit in the insertion delay of every flop, so they take the
# fastest flavour, as the trunk and the trees do.
foreach pattern {*u_core_clock_mux*u_cell *u_apb_clock_mux*u_cell *u_icg_*u_cell *u_free_buffer*u_cell} {
    foreach {inst name} [concat {*}[instances $pattern]] {
        set fast [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$::env(CLOCK_FLAVOUR)"]
        $inst swapMaster [[ord::get_db] findMaster $fast]
    }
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
