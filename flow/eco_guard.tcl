# HBM base write guard on the spare cells of the routed base: no cell is added, moved or resized. This step
# makes the logical change and hands the nets whose pins changed to eco_route.tcl.

# LIBRARIES AND DATABASE
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(FUNCTIONAL_SDC)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set touched {}

proc fail {message} {
    puts "ECO: $message"
    exit 1
}

# The one instance whose name matches the expression. Bus bits may stand escaped in the names.
proc instance {pattern} {
    set found [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} {
        fail "[llength $found] instances match $pattern"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Cell that drives a net, looking back through repair buffers.
proc logic_driver {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "[$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [pin_net $inst A]
    }
}

proc expect_cell {inst pattern} {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
        fail "[$inst getName] is [[$inst getMaster] getName], not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves a pin to another net, and notes both nets for routing.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# BASE LOGIC
# The base holds HBM_BASE where (A1 | A2) & B of an OR-AND gate is high: B is low only in the power-up
# clear, and A1 | A2 is high unless the core takes an HBM_BASE write. Both are found from the register's
# data pin, so that they follow the base netlist and not its net names.
set hold_gate {}
foreach bit {0 1 2 3 4 5 6 7} {
    set flop [instance "^u_apb_regs\\.hbm_base\\\\?\\\[$bit\\\\?\\\]"]
    set select [logic_driver [pin_net $flop D]]
    expect_cell $select {^AO32x}
    set gate [logic_driver [pin_net $select B2]]
    expect_cell $gate {^OA21x}
    if {$hold_gate ne "" && $gate ne $hold_gate} {
        fail "HBM_BASE bit $bit is held by [$gate getName], bit 0 by [$hold_gate getName]"
    }
    set hold_gate $gate
}
set not_taken_a [pin_net $hold_gate A1]
set not_taken_b [pin_net $hold_gate A2]
set error_flop [instance {^u_apb_regs\.acknowledge_error\$}]
set error_data [pin_net $error_flop D]
puts "ECO: HBM_BASE held by [$hold_gate getName] ([[$hold_gate getMaster] getName]) from [$not_taken_a getName] and [$not_taken_b getName]"

set held_inputs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_queue_state\.in_hbm\\?\[\d+\\?\]} [$inst getName]]} {
        expect_cell $inst {^SDFH}
        lappend held_inputs [list [pin_net $inst QN] {*}[centre $inst]]
    }
}
if {[llength $held_inputs] != 64} {
    fail "[llength $held_inputs] in_hbm registers, not 64"
}

# SPARE GATES
# Free spares by kind, each {instance x y}; a spare is free while its output is open.
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> column row kind] && $kind ne "flop"} {
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$output getNet] eq "NULL"} {
            dict lappend free $kind [list $inst {*}[centre $inst]]
        }
    }
}

# The free spare of one of the kinds nearest to x y, as {distance kind entry}.
proc nearest_spare {kinds x y} {
    set best {}
    foreach kind $kinds {
        if {![dict exists $::free $kind]} {
            continue
        }
        foreach entry [dict get $::free $kind] {
            lassign $entry inst spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $kind $entry]
            }
        }
    }
    if {![llength $best]} {
        fail "no free spare of $kinds"
    }
    return $best
}

proc claim {kind entry} {
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $entry]
    return $entry
}

proc take_spare {kinds x y} {
    lassign [nearest_spare $kinds $x $y] distance kind entry
    claim $kind $entry
}

# The tie net of the spare's cluster for a constant.
proc tie {inst level} {
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
    [ord::get_db_block] findNet ${prefix}_[expr {$level ? "high" : "low"}]
}

set eco_nets 0
# Connects a spare: inputs as pin-net pairs, the output to a new net, which it returns.
proc use_spare {inst inputs output_pin} {
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        rewire $inst $pin $net
    }
    set net [odb::dbNet_create [ord::get_db_block] eco_guard_[incr ::eco_nets]]
    [$inst findITerm $output_pin] connect $net
    dict set ::touched [$net getName] 1
    $inst setDoNotTouch 1
    puts "ECO: [$inst getName] drives [$net getName]"
    return $net
}

# PATCH GATES
# Taken first, beside the cells they join, so that the tree does not use them.
lassign [centre $hold_gate] hold_x hold_y
lassign [centre $error_flop] error_x error_y
set widen [lindex [take_spare oa21x2 $hold_x $hold_y] 0]
set taken [lindex [take_spare nor2x1 $error_x $error_y] 0]
set refuse [lindex [take_spare ao21x1 $error_x $error_y] 0]

# TREE
# The AND of the 64 QN outputs, each low while its queue holds a burst, from AND gates: AND-OR gates with
# the other products tied low and OR-AND gates with the other inputs of each sum tied low.
set reach [ord::microns_to_dbu 20]
set and_pins {ao333x1 {A1 A2 A3} oa333x1 {A1 B1 C1} ao21x1 {A1 A2} ao22x1 {A1 A2} oa21x2 {A1 B}}
set signals $held_inputs
set level 0
while {[llength $signals] > 2} {
    incr level
    set next {}
    while {[llength $signals] >= 2} {
        set x [expr {[tcl::mathop::+ {*}[lmap s $signals { lindex $s 1 }]] / [llength $signals]}]
        set y [expr {[tcl::mathop::+ {*}[lmap s $signals { lindex $s 2 }]] / [llength $signals]}]
        # Start from the signal farthest from the rest, so that groups stay local
        set far [lindex [lsort -integer -decreasing -index 0 [lmap s $signals {
            list [expr {abs([lindex $s 1] - $x) + abs([lindex $s 2] - $y)}] {*}$s }]] 0]
        lassign $far distance net far_x far_y
        # A three-input gate unless a two-input one is nearer by more than the reach margin
        set pair [nearest_spare {ao21x1 ao22x1 oa21x2} $far_x $far_y]
        set best $pair
        if {[llength $signals] >= 3} {
            set triple [nearest_spare {ao333x1 oa333x1} $far_x $far_y]
            if {[lindex $triple 0] <= [lindex $pair 0] + $reach} {
                set best $triple
            }
        }
        lassign [claim [lindex $best 1] [lindex $best 2]] gate gate_x gate_y
        set kind [regsub {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$gate getName] {\1}]
        set pins [dict get $and_pins $kind]
        set ranked [lsort -integer -index 0 [lmap s $signals {
            list [expr {abs([lindex $s 1] - $gate_x) + abs([lindex $s 2] - $gate_y)}] {*}$s }]]
        set group [lrange $ranked 0 [expr {[llength $pins] - 1}]]
        set inputs {}
        foreach pin $pins entry $group {
            lappend inputs $pin [lindex $entry 1]
        }
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $pins} {
                lappend inputs [[$iterm getMTerm] getName] [tie $gate 0]
            }
        }
        set output [use_spare $gate $inputs Y]
        set used [lmap entry $group { lindex $entry 1 }]
        set signals [lmap s $signals { expr {[lindex $s 0] in $used ? [continue] : $s} }]
        lappend next [list $output $gate_x $gate_y]
    }
    set signals [concat $signals $next]
    puts "ECO: tree level $level leaves [llength $signals] signals"
}
# REGISTER
# The AND of the tree goes to a spare flop on clk_free, whose QN is then high while a burst was held at the
# edge before. A flop on a gated clock would keep a stale state while its region sleeps.
source [file join [file dirname [info script]] clock_branch.tcl]
set x [expr {[tcl::mathop::+ {*}[lmap s $signals { lindex $s 1 }]] / [llength $signals]}]
set y [expr {[tcl::mathop::+ {*}[lmap s $signals { lindex $s 2 }]] / [llength $signals]}]
set register {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_flop_\d+$} [$inst getName]]
        && [string match *_low [[pin_net $inst D] getName]]
        && [clock_branch [pin_net $inst CLK]] eq "clk_free"} {
        lassign [centre $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {![llength $register] || $distance < [lindex $register 0]} {
            set register [list $distance $inst $flop_x $flop_y]
        }
    }
}
if {![llength $register]} {
    fail "no free spare flop on clk_free"
}
lassign $register distance flop flop_x flop_y
if {[llength $signals] == 2} {
    set gate [lindex [take_spare {ao21x1 ao22x1 oa21x2} $flop_x $flop_y] 0]
    set kind [regsub {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$gate getName] {\1}]
    set pins [dict get $and_pins $kind]
    set inputs [list [lindex $pins 0] [lindex $signals 0 0] [lindex $pins 1] [lindex $signals 1 0]]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $pins} {
            lappend inputs [[$iterm getMTerm] getName] [tie $gate 0]
        }
    }
    set idle [use_spare $gate $inputs Y]
} else {
    set idle [lindex $signals 0 0]
}
rewire $flop D $idle
set held [pin_net $flop QN]
dict set touched [$held getName] 1
puts "ECO: [$flop getName] registers [$idle getName], [$held getName] is high while a burst is held"

# PATCH
# The hold gate's first input also holds HBM_BASE while bursts are held. The write is refused where
# the base would have taken it: acknowledge_error then loads one.
set widened [use_spare $widen [list A1 $not_taken_a A2 $held] Y]
rewire $hold_gate A1 $widened
set write_taken [use_spare $taken [list A $not_taken_a B $not_taken_b] Y]
set refused [use_spare $refuse [list A1 $write_taken A2 $held B $error_data] Y]
rewire $error_flop D $refused

foreach net [$block getNets] {
    if {[regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# HAND-OVER
# The touched nets leave without wires, the others with the base's own, for the route of touched nets alone.
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength [$block getInsts]] != $cells_before} {
    fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
set list [open $::env(ECO_OUT)/eco_nets.txt w]
puts $list [join $rerouted "\n"]
close $list
puts "ECO: [llength $rerouted] nets to route again"

# The tree's path into the register, estimated from placement
estimate_parasitics -placement
report_checks -to [$flop getName]/D -format full -digits 1
report_checks -through [get_nets [$held getName]] -format full -digits 1
write_def $::env(ECO_OUT)/eco_edit.def
