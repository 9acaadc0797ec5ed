source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Output pin of the tap of each region.
set tap_outputs {}
foreach {region pattern pin} {in *u_icg_in*u_cell GCLK mem *u_icg_mem*u_cell GCLK out *u_icg_out*u_cell GCLK
        free *u_free_buffer*u_cell Y} {
    dict set tap_outputs $region [[lindex [concat {*}[instances $pattern]] 0] findITerm $pin]
}

# Sink pins of the tree below a net: register and SRAM clock pins, and the buffers and inverters on the way.
proc tree_below {net} {
    set buffers {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $buffers $sinks
}

proc pin_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Mean arrival at the region's register clock pins.
proc region_latency {tap} {
    lassign [tree_below [$tap getNet]] - sinks
    mean [lmap sink $sinks { expr {[[[$sink getInst] getMaster] isBlock] ? [continue] : [pin_arrival $sink]} }]
}

# SRAM CLOCK PINS
# The SRAMs of a region get a branch of their own from the region's gate: a root buffer beside the gate, a
# buffer beside each SRAM pin, and delay cells ahead of the root until the SRAMs see the clock about
# SRAM_CLOCK_LEAD ahead of the region's registers, which eases the SRAMs' hold. Each SRAM's own buffer is
# then sized to bring it closest to that aim.
proc input_of {inst} {
    lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0
}

proc sram_arrivals {pins} {
    estimate_parasitics -placement
    lmap pin $pins { pin_arrival $pin }
}

estimate_parasitics -placement
set sram_pins {}
foreach entry $::sram_clock_pins {
    lassign $entry name net_name
    set region ""
    foreach {candidate tap} $tap_outputs {
        if {[[$tap getNet] getName] eq $net_name} {
            set region $candidate
        }
    }
    if {$region eq ""} {
        error "SRAM $name was on $net_name, which no tap drives"
    }
    dict lappend sram_pins $region [[$block findInst $name] findITerm clk]
}

foreach {region pins} $sram_pins {
    set tap [dict get $tap_outputs $region]
    set target [expr {[region_latency $tap] - $::env(SRAM_CLOCK_LEAD)}]
    lassign [[$tap getInst] getLocation] tap_x tap_y

    # Branch
    foreach pin $pins {
        $pin connect [$tap getNet]
    }
    set names [lmap pin $pins { format "%s/clk" [[$pin getInst] getName] }]
    set root [insert_buffer -load_pins $names -buffer_cell $::env(SRAM_CLOCK_BUFFER) -buffer_name sram_clock_$region \
        -net_name sram_clock_$region -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]]
    set locals {}
    foreach pin $pins name $names {
        set box [$pin getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        lappend locals [insert_buffer -load_pins [list $name] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
            -buffer_name sram_clock_$region -net_name sram_clock_$region -location $location]
    }
    # Delay ahead of the root
    set pads [list $root]
    set count 0
    while {[mean [sram_arrivals $pins]] < $target - $::env(CLOCK_REGION_MATCH) && $count < 16} {
        set pad [insert_buffer -load_pins [list [get_name $root]/A] -buffer_cell $::env(SRAM_CLOCK_PAD) \
            -buffer_name sram_clock_pad_$region -net_name sram_clock_pad_$region \
            -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]]
        lappend pads $pad
        set root $pad
        incr count
    }

    # Each SRAM's buffer
    set sizes $::env(TRUNK_SIZES)
    foreach buffer $locals pin $pins {
        set best {}
        foreach size $sizes {
            replace_cell $buffer $size
            estimate_parasitics -placement
            set arrival [pin_arrival $pin]
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
                set best [list $arrival $size]
            }
        }
        replace_cell $buffer [lindex $best 1]
    }
    set_dont_touch $pads
    set_dont_touch $locals
    set arrivals [sram_arrivals $pins]
    puts [format "Clock: SRAMs of region %s behind %d delay cells, at %s ps against the registers' %.1f" $region $count \
        [join [lmap arrival $arrivals { format %.1f $arrival }] ", "] [expr {$target + $::env(SRAM_CLOCK_LEAD)}]]
}
estimate_parasitics -placement

# REGIONS
# The regions' trees differ in depth. The shallower ones get delay cells between their tap and their
# tree until every region's registers see the clock within CLOCK_REGION_MATCH of the deepest. The APB
# tree is padded the same way: in scan shift it runs on scan_clk with the rest, and its handshake flops,
# its outputs and its end of the APB chain need its edge at the same time.
set pads $::env(CLOCK_PAD_CELLS)
foreach {region tap} $tap_outputs {
    dict set latency $region [region_latency $tap]
}
set deepest [tcl::mathfunc::max {*}[dict values $latency]]
dict set tap_outputs apb [[lindex [concat {*}[instances *u_apb_clock_mux*u_cell]] 0] findITerm Y]
dict set latency apb [region_latency [dict get $tap_outputs apb]]
foreach {region tap} $tap_outputs {
    set count 0
    while {$deepest - [dict get $latency $region] > $::env(CLOCK_REGION_MATCH) && $count < 24} {
        set missing [expr {$deepest - [dict get $latency $region]}]
        set buffer [insert_buffer -net [[$tap getNet] getName] -buffer_cell [lindex $pads 0] \
            -buffer_name clock_pad_$region -net_name clock_pad_$region]
        set best {}
        foreach cell $pads {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set gained [expr {[region_latency $tap] - [dict get $latency $region]}]
            if {$best eq "" || abs($missing - $gained) < abs($missing - [lindex $best 1])} {
                set best [list $cell $gained]
            }
        }
        lassign $best cell gained
        if {abs($missing - $gained) >= $missing} {
            # remove_buffers with no name would strip every buffer, the trees too
            set name [get_name $buffer]
            if {$name eq "" || [llength [get_cells $name]] != 1} {
                error "Clock pad $name of region $region cannot be taken out"
            }
            remove_buffers $name
            break
        }
        replace_cell $buffer $cell
        set_dont_touch $buffer
        estimate_parasitics -placement
        dict set latency $region [region_latency $tap]
        incr count
        puts [format "Clock: region %s padded with %s to %.1f ps" $region $cell [dict get $latency $region]]
    }
}
puts "Clock: region latency [join [lmap {region value} $latency { format "%s %.1f" $region $value }] ", "] ps"
