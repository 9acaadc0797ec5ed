source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set plan [floorplan_plan]
lassign [dict get $plan tail] tail_x0 block_y0 tail_x1
lassign [dict get $plan head] head_x0 - head_x1
lassign [dict get $plan trunk] trunk_x0 - trunk_x1
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# Ports of each pattern in bit order.
proc ports {args} {
    set names {}
    foreach pattern $args {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

# Spreads the ports evenly over one stretch of an edge, in the order given, from start to end (database units).
proc place_group {edge start end names} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set pitch [expr {double($end - $start) / $count}]
    set layer [expr {$edge in {west east} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
    set index 0
    foreach name $names {
        set along [ord::dbu_to_microns [expr {round($start + ($index + 0.5) * $pitch)}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# WEST: INGRESS, BELOW THE TAIL BLOCK
place_group west $block_y0 $core_y0 [ports in_valid in_ready in_eop in_queue* in_bytes* in_data*]

# EAST: DEQUEUE, BELOW THE HEAD BLOCK
place_group east $block_y0 $core_y0 [ports deq_req_valid deq_req_ready deq_req_queue* \
    deq_cell_valid deq_cell_queue* deq_cell_data*]

# SOUTH: HBM WRITE UNDER THE TAIL BLOCK, HBM READ UNDER THE HEAD BLOCK
place_group south $tail_x0 $tail_x1 [ports hbm_wr_valid hbm_wr_ready hbm_wr_last hbm_wr_addr* hbm_wr_data*]
place_group south $head_x0 $head_x1 [ports hbm_rd_req_valid hbm_rd_req_ready hbm_rd_req_addr* hbm_rd_req_tag* \
    hbm_rd_valid hbm_rd_ready hbm_rd_last hbm_rd_tag* hbm_rd_data*]

# NORTH: APB, CLOCKS, RESETS AND SCAN OVER THE TRUNK CHANNEL
# The clock pins sit in the middle, above the trunk; APB to the west of them and scan to the east.
set middle [expr {($trunk_x0 + $trunk_x1) / 2}]
set quarter [expr {($trunk_x1 - $trunk_x0) / 4}]
place_group north $trunk_x0 [expr {$middle - $quarter / 2}] [ports apb_psel apb_penable apb_pwrite apb_paddr* \
    apb_pwdata* apb_prdata* apb_pready apb_pslverr]
place_group north [expr {$middle - $quarter / 2}] [expr {$middle + $quarter / 2}] [ports presetn pclk clk_core \
    scan_clk scan_mode core_rst_n scan_en]
place_group north [expr {$middle + $quarter / 2}] $trunk_x1 [ports scan_in* scan_out*]

# Every port must have found its group.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "Ports without a place on the edge: $unplaced"
}
