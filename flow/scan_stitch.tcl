set block [ord::get_db_block]

source [file join $::env(HOOKS_DIR) clock_branch.tcl]

# Orders units {x y branch flops} along rows of the given height, south or north, turning at the end of each row.
proc serpentine {units direction height} {
    set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    set rows {}
    foreach unit [lsort -integer $order -index 1 $units] {
        dict lappend rows [expr {[lindex $unit 1] / $height}] $unit
    }
    set result {}
    set east 1
    foreach row [dict keys $rows] {
        lappend result {*}[lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 0 [dict get $rows $row]]
        set east [expr {!$east}]
    }
    return $result
}

# Flops in a list of units.
proc flop_count {units} {
    tcl::mathop::+ 0 {*}[lmap unit $units { llength [lindex $unit 3] }]
}

# SCAN FLOPS
# Both stages of a two-flop synchronizer form one unit, so that a first stage feeds only its second stage
# and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set stages {}
dict for {name inst} $flops {
    if {[regexp {^(.*)\.stage([12])(\[\d+\])?(\$.*)?$} $name -> prefix stage bit]} {
        dict set stages $prefix$bit $stage $inst
    }
}
set units {}
dict for {name inst} $flops {
    set members [list $inst]
    if {[regexp {^(.*)\.stage([12])(\[\d+\])?(\$.*)?$} $name -> prefix stage bit]} {
        set pair [dict get $stages $prefix$bit]
        if {![dict exists $pair 2]} {
            error "Synchronizer stage $name has no second stage among the scan flops"
        }
        if {$stage == 2 && [dict exists $pair 1]} {
            continue
        }
        set members [dict values [lsort -stride 2 -index 0 $pair]]
    }
    set box [[lindex $members end] getBBox]
    set branch [clock_branch [[[lindex $members 0] findITerm CLK] getNet]]
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $branch $members]
}
set total [flop_count $units]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {4 * $row_height}]

# APB CHAIN
# The pclk_root flops run south from the scan pins, then a lockup latch hands over to clk_core, and the
# chain comes back north through the nearest clk_core flops. clk_free is taken first: a gated flop counts
# as 20 um further away. There are too few clk_free flops near the APB flops to fill the chain.
set apb_units [lsearch -all -inline -exact -index 2 $units pclk_root]
set core_units [lsearch -all -inline -not -exact -index 2 $units pclk_root]
if {![llength $apb_units]} {
    error "No scan flop is clocked by pclk_root"
}
set x0 [tcl::mathfunc::min {*}[lmap unit $apb_units { lindex $unit 0 }]]
set x1 [tcl::mathfunc::max {*}[lmap unit $apb_units { lindex $unit 0 }]]
set y0 [tcl::mathfunc::min {*}[lmap unit $apb_units { lindex $unit 1 }]]
set y1 [tcl::mathfunc::max {*}[lmap unit $apb_units { lindex $unit 1 }]]
set penalty [ord::microns_to_dbu 20]
set ranked {}
foreach unit $core_units {
    lassign $unit x y branch
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$branch ne "clk_free"} {
        incr distance $penalty
    }
    lappend ranked [list $distance $unit]
}
set chain_count 24
set fill_count [expr {round(double($total) / $chain_count) - [flop_count $apb_units]}]
set fill {}
set rest {}
set filled 0
foreach entry [lsort -integer -index 0 $ranked] {
    set unit [lindex $entry 1]
    if {$filled < $fill_count} {
        lappend fill $unit
        incr filled [llength [lindex $unit 3]]
    } else {
        lappend rest $unit
    }
}
set apb_chain [concat [serpentine $apb_units south $band_height] [list lockup] [serpentine $fill north $band_height]]

# OTHER CHAINS
# The rest is cut by x into bands of equal flop count. Each chain runs south through the west half of its
# band and back north through the east half, so that both ends lie near the scan pins on the north edge.
set chains [list $apb_chain]
set rest [lsort -integer -index 0 $rest]
set bands [expr {$chain_count - 1}]
set band_total [flop_count $rest]
set band {}
set done 0
foreach unit $rest {
    lappend band $unit
    incr done [llength [lindex $unit 3]]
    if {$done >= round(double($band_total) * ([llength $chains]) / $bands)} {
        set half [expr {([flop_count $band] + 1) / 2}]
        set west {}
        set east {}
        set count 0
        foreach member $band {
            if {$count < $half} {
                lappend west $member
            } else {
                lappend east $member
            }
            incr count [llength [lindex $member 3]]
        }
        lappend chains [concat [serpentine $west south $band_height] [serpentine $east north $band_height]]
        set band {}
    }
}
if {[llength $chains] != $chain_count} {
    error "Scan stitching made [llength $chains] chains, not $chain_count"
}

# Chains are numbered from west to east by their first flop, as the scan pins are.
set chains [lsort -integer -index {0 0} $chains]

# BALANCE
set chain_limit 500
set balance_limit 1.10
set lengths [lmap chain $chains { flop_count [lsearch -all -inline -not -exact $chain lockup] }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $chain_limit || $longest > $balance_limit * $shortest} {
    error "Scan chains of $shortest to $longest flops break the limit of $chain_limit or the balance of $balance_limit"
}
if {[tcl::mathop::+ {*}$lengths] != [dict size $flops]} {
    error "Scan chains hold [tcl::mathop::+ {*}$lengths] of [dict size $flops] scan flops"
}

# CELLS AND NETS
set db [ord::get_db]
set scan_mode [[$block findBTerm scan_mode] getNet]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set gate [$db findMaster AND2x2_ASAP7_75t_R]
set latch [$db findMaster DLLx1_ASAP7_75t_R]
set pin_depth [expr {[[$block getDieArea] yMax] - [[$block getCoreArea] yMax] + $row_height}]

# Puts a new cell at x y for the detailed placer to legalize.
proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# STITCH
set order [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order "chain\tposition\tinstance\tcell\tclock"
set index 0
foreach chain $chains {
    # Scan input
    set port [$block findBTerm "scan_in\[$index\]"]
    set pin [lindex [$port getBPins] 0]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $port_net
    }
    set inst [odb::dbInst_create $block $buffer scan_in_buffer_$index]
    [$inst findITerm A] connect $port_net
    set link [odb::dbNet_create $block scan_in_$index]
    [$inst findITerm Y] connect $link
    place_at $inst [[$pin getBBox] xMin] [expr {[[$pin getBBox] yMin] - $pin_depth}]

    set position 0
    set branches {}
    set crossings 0
    set previous_branch ""
    set first ""
    foreach unit $chain {
        if {$unit eq "lockup"} {
            # The latch is open while pclk_root is low, so the clk_core flop after it
            # samples at its rising edge what the pclk_root flop before it launched a
            # half period earlier, whatever the skew between the two trees.
            set previous [lindex $members end]
            set inst [odb::dbInst_create $block $latch scan_lockup_latch]
            [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$inst findITerm D] connect $link
            set link [odb::dbNet_create $block scan_lockup_q]
            [$inst findITerm Q] connect $link
            lassign [$previous getLocation] x y
            place_at $inst $x $y
            puts $order "$index\t$position\tscan_lockup_latch\t[$latch getName]\tpclk_root"
            incr position
            continue
        }
        lassign $unit x y branch members
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $link
            set output [$inst findITerm QN]
            set link [$output getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block scan_link_${index}_$position]
                $output connect $link
            }
            puts $order "$index\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$branch"
            incr position
        }
        if {$first eq ""} {
            set first [[lindex $members 0] getName]
        }
        if {$branch ni $branches} {
            lappend branches $branch
        }
        if {$previous_branch ne "" && $branch ne $previous_branch} {
            incr crossings
        }
        set previous_branch $branch
    }
    set last [lindex $members end]

    # Scan output
    # The tie that held scan_out low goes, and scan_mode gates the chain's last
    # flop onto the port, so that scan_out stays low in functional mode.
    set port [$block findBTerm "scan_out\[$index\]"]
    set pin [lindex [$port getBPins] 0]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $port connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        } else {
            error "scan_out\[$index\] drives [[$iterm getInst] getName] besides its tie"
        }
    }
    set inst [odb::dbInst_create $block $gate scan_out_gate_$index]
    [$inst findITerm A] connect $link
    [$inst findITerm B] connect $scan_mode
    set link [odb::dbNet_create $block scan_out_$index]
    [$inst findITerm Y] connect $link
    lassign [$last getLocation] x y
    place_at $inst $x $y
    set inst [odb::dbInst_create $block $buffer scan_out_buffer_$index]
    [$inst findITerm A] connect $link
    [$inst findITerm Y] connect $port_net
    place_at $inst [[$pin getBBox] xMin] [expr {[[$pin getBBox] yMin] - $pin_depth}]

    if {[regexp {\.stage1(\[\d+\])?(\$.*)?$} [$last getName]]} {
        error "Scan chain $index ends on the synchronizer stage [$last getName]"
    }
    set length [lindex $lengths $index]
    puts "Scan chain $index: $length flops, clocks [join $branches {, }], $crossings crossings,\
        first $first, last [$last getName]"
    incr index
}
close $order
global_connect

# KEEP
# Repairs would take the port buffers and gates out as they do any buffer, and leave the ports bare.
set_dont_touch [get_cells {scan_in_buffer_* scan_out_gate_* scan_out_buffer_* scan_lockup_latch}]

puts "Scan chains: $chain_count chains, $total flops, $shortest to $longest a chain (balance\
    [format %.3f [expr {double($longest) / $shortest}]]), [flop_count $apb_units] pclk_root flops\
    and [flop_count $fill] clk_core flops on the APB chain"
