# Routes the nets that the ECO touched, and only those: every net that still has its wires is made special
# with the same shapes, so that the router takes it as fixed metal. The database is read from DEF, since
# the change to special wiring crashed on one read from the flow's database.

# LIBRARIES AND DESIGN
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef
read_def $::env(ECO_OUT)/eco_edit.def
set block [ord::get_db_block]

# HELD NETS
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set held_nets [$net getName] 1
    incr held
}
puts "ECO route: $held nets held as special wiring ($shapes shapes)"

# PIN ACCESS
# Where the router finds a pin of a touched net shut in by held metal, or leaves violations, it stops, and
# the make step adds the pin or the violation's surroundings to eco_shut_in.txt and calls this script
# again. The held nets with M1 or M2 metal there are released, to be routed again.
proc release_at {box} {
    set released {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $::held_nets [$net getName]]} {
            continue
        }
        set hit 0
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set layer [[[$sbox getTechVia] getBottomLayer] getName]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                }
                if {$layer ni {M1 M2} } {
                    continue
                }
                if {[$sbox xMin] <= [$box xMax] && [$sbox xMax] >= [$box xMin]
                    && [$sbox yMin] <= [$box yMax] && [$sbox yMax] >= [$box yMin]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            foreach special [$net getSWires] {
                odb::dbSWire_destroy $special
            }
            $net clearSpecial
            dict unset ::held_nets [$net getName]
            lappend released [$net getName]
        }
    }
    return $released
}

# ROUTE
source $::env(HOOKS_DIR)/fastroute.tcl
# Pins that an earlier call found shut in, one INSTANCE/PIN a line
set released {}
if {[file exists $::env(ECO_OUT)/eco_shut_in.txt]} {
    set list [open $::env(ECO_OUT)/eco_shut_in.txt]
    foreach line [split [string trim [read $list]] "\n"] {
        if {[lindex $line 0] eq "box"} {
            set box [odb::Rect]
            $box init {*}[lmap value [lrange $line 1 4] { ord::microns_to_dbu $value }]
        } else {
            lassign [split $line /] inst_name pin_name
            set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        }
        set freed [release_at $box]
        puts "ECO route: $line shut in, released $freed"
        lappend released {*}$freed
    }
    close $list
}
global_route -congestion_iterations 100
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -droute_end_iter 64

# A second call goes on from the wires where the first leaves violations, as in the base's route step
proc violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
if {[violations $::env(ECO_OUT)/eco_drc.rpt]} {
    puts "ECO route: [violations $::env(ECO_OUT)/eco_drc.rpt] violations after the first call"
    detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -droute_end_iter 64
}
if {[violations $::env(ECO_OUT)/eco_drc.rpt]} {
    error "ECO route: [violations $::env(ECO_OUT)/eco_drc.rpt] violations left"
}
puts "ECO route: [llength $released] held nets released at shut-in pins"
set list [open $::env(ECO_OUT)/eco_released.txt w]
puts $list [join $released "\n"]
close $list
write_def $::env(ECO_OUT)/eco_routed.def
