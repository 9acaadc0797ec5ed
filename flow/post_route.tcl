# ROUTE CONTINUATION
# The router stops when its violation count no longer falls, and can leave a few where many nets meet at an
# SRAM's pin edge (route-13: 74 at the corner of tail banks 2 and 3). A second call goes on from its wires.
# The stage fails if any are left after it.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

proc count_route_violations {report} {
    set count 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

set violations [count_route_violations $drc_report]
puts "Route: $violations violations after the first call"
if {$violations > 0} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [count_route_violations $drc_report]
    puts "Route: $violations violations after the second call"
}
if {$violations > 0} {
    error "Route: $violations violations left, see $drc_report"
}

# TRUNK MATCH
source [file join [file dirname [info script]] trunk_match.tcl]
