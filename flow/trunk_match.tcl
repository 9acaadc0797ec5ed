# TRUNK MATCH ON THE ROUTES
# clock_trunk.tcl matches the four taps to TRUNK_MATCH by the sizes of the branch buffers, on the placement's
# wire estimate. The routes add each branch's real detours, a few ps that can take the taps past the plan's
# 5 ps, most at the fast corner, where wire is the larger part of a branch's delay. After detailed routing a
# change of size would move a cell under its routes, so the branch buffers are matched again here, on the
# parasitics extracted from the routes, by threshold flavour alone (TRUNK_FLAVOURS, fastest first), which
# keeps the footprint, the pins and every route as they are. Every mix of flavours over the four buffers is
# timed in every corner of the flow, since the flavours differ in delay by corner, and the mix whose largest
# spread over the corners is smallest is kept, with the fewest buffers off their first flavour among mixes
# within 0.1 ps of it. The kept mix is left in the database for the rest of the flow.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc tap_input {pattern} {
    set inst [lindex [concat {*}[instances $pattern]] 0]
    if {$inst eq ""} {
        error "Trunk match: no instance matches $pattern"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "Trunk match: [$inst getName] has no clock input"
}

# TAPS AND BRANCH BUFFERS
# Each tap's buffer is the driver of its clock input, as clock_trunk.tcl built it.
foreach {region pattern} {in *u_icg_in*u_cell mem *u_icg_mem*u_cell out *u_icg_out*u_cell free *u_free_buffer*u_cell} {
    set pin [tap_input $pattern]
    dict set ::trunk_taps $region $pin
    set driver [[[$block findNet [get_name [get_nets -of_objects [get_pins $pin]]]] getFirstOutput] getInst]
    if {![string match trunk_${region}* [$driver getName]]} {
        error "Trunk match: $pin is driven by [$driver getName], not by its branch buffer"
    }
    dict set buffers $region $driver
}

# Late rising arrival of clk_core at each tap in one corner of the flow (CORNERS), in ps.
proc tap_times {corner} {
    set times {}
    foreach {region pin} $::trunk_taps {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(clk_core \^\) r [^:]+:([-0-9.]+)} $text -> late]} {
            error "Trunk match: no late rising clk_core arrival at $pin in corner $corner: $text"
        }
        lappend times $late
    }
    return $times
}

# The largest spread of the tap arrivals over the corners, then each corner's arrivals.
proc tap_spread {} {
    set worst 0.0
    set all {}
    foreach corner $::env(CORNERS) {
        set times [tap_times $corner]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
        lappend all $corner $times
    }
    list $worst $all
}

proc show {all} {
    join [lmap {corner times} $all { string cat $corner " " [join [lmap time $times { format %.1f $time }] " "] }] ", "
}

# The cell of the same size in another flavour: the name ends in the flavour's suffix.
proc flavour_of {master} {
    foreach flavour $::env(TRUNK_FLAVOURS) {
        if {[string match *_$flavour $master]} {
            return $flavour
        }
    }
    error "Trunk match: $master is in none of the flavours $::env(TRUNK_FLAVOURS)"
}

proc in_flavour {master flavour} {
    set name [regsub {_[A-Z]+$} $master _$flavour]
    if {[get_lib_cells -quiet */$name] eq ""} {
        error "Trunk match: no library cell $name"
    }
    return $name
}

proc resize {inst master} {
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    replace_cell $cell $master
    set_dont_touch $cell
}

# PARASITICS
# Extracted as the final report extracts them, and read back for every corner.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set trunk_spef $::env(RESULTS_DIR)/5_2_route_trunk.spef
write_spef $trunk_spef
read_spef $trunk_spef
lassign [tap_spread] spread times
puts [format "Trunk match on the routes: taps %s, spread %.1f ps" [show $times] $spread]

# Each buffer's cell in each flavour, from its size as clock_trunk.tcl left it.
set regions [dict keys $buffers]
foreach region $regions {
    set master [[[dict get $buffers $region] getMaster] getName]
    flavour_of $master
    dict set choices $region [lmap flavour $::env(TRUNK_FLAVOURS) { in_flavour $master $flavour }]
    dict set first $region $master
}

# Every mix, counted in base of the number of flavours; the first mix is each buffer's own cell.
set count [llength $::env(TRUNK_FLAVOURS)]
set mixes [expr {int(pow($count, [llength $regions]))}]
set results {}
for {set mix 0} {$mix < $mixes} {incr mix} {
    set rest $mix
    set changes 0
    set cells {}
    foreach region $regions {
        set master [lindex [dict get $choices $region] [expr {$rest % $count}]]
        set rest [expr {$rest / $count}]
        if {$master ne [dict get $first $region]} {
            incr changes
        }
        resize [dict get $buffers $region] $master
        lappend cells $master
    }
    lappend results [list [lindex [tap_spread] 0] $changes $cells]
}
set smallest [tcl::mathfunc::min {*}[lmap result $results { lindex $result 0 }]]
set near [lmap result $results { expr {[lindex $result 0] <= $smallest + 0.1 ? $result : [continue]} }]
lassign [lindex [lsort -integer -index 1 [lsort -real -index 0 $near]] 0] - changes cells
foreach region $regions master $cells {
    set buffer [dict get $buffers $region]
    resize $buffer $master
    if {$master ne [dict get $first $region]} {
        puts "Trunk match on the routes: [$buffer getName] from [dict get $first $region] to $master"
    }
}
lassign [tap_spread] spread times
puts [format "Trunk match on the routes: %d of %d mixes timed, %d buffers changed, taps %s, spread %.1f ps" \
    $mixes $mixes $changes [show $times] $spread]
if {$spread > $::env(TRUNK_MATCH)} {
    puts [format "Trunk match on the routes: %.1f ps is over TRUNK_MATCH (%s ps), the smallest spread of any mix" \
        $spread $::env(TRUNK_MATCH)]
}
puts "Trunk match on the routes: worst slacks after it"
report_worst_slack -max
report_worst_slack -min
