read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set name [$block getName]
set out $::env(HANDOFF_OUT)

# NETLISTS
write_verilog $out/$name.v
write_verilog -include_pwr_gnd $out/$name.pg.v

# LAYERS IN USE
# Every routing layer that holds a wire, a special wire, a pin or a cell's shape is obstructed.
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                dict set used [$decoder getLayer] 1
            } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
                dict set used [[$decoder getTechVia] getTopLayer] 1
            } elseif {$step == $odb::dbWireDecoder_VIA} {
                dict set used [[$decoder getVia] getTopLayer] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                dict set used [$via getTopLayer] 1
            } else {
                dict set used [$box getTechLayer] 1
            }
        }
    }
}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    foreach box [$master getObstructions] { dict set used [$box getTechLayer] 1 }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict set used [$box getTechLayer] 1 }
        }
    }
}
set top 0
dict for {layer _} $used {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { set top [expr {max($top, [$layer getRoutingLevel])}] }
}
if {$top == 0} { error "no routing layer holds a shape in $name" }

# PINS
set pins {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            dict lappend pins [$bterm getName] [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$layer getRoutingLevel] > $top} { error "pin [$bterm getName] lies on [$layer getName], above the obstructed layers" }
        }
    }
    if {![dict exists $pins [$bterm getName]]} { error "pin [$bterm getName] has no shape in the routed database" }
}

# OBSTRUCTIONS
# Each layer is covered over the die but for a gap of one pitch round its own pins. A cover over a pin
# would leave the router of the top no access to it, and the straps on the top layer are the supply pins.
proc subtract {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend kept $rect
            continue
        }
        if {$hy0 > $y0} { lappend kept [list $x0 $y0 $x1 $hy0] }
        if {$hy1 < $y1} { lappend kept [list $x0 $hy1 $x1 $y1] }
        set low [expr {max($y0, $hy0)}]
        set high [expr {min($y1, $hy1)}]
        if {$hx0 > $x0} { lappend kept [list $x0 $low $hx0 $high] }
        if {$hx1 < $x1} { lappend kept [list $hx1 $low $x1 $high] }
    }
    return $kept
}

set die [$block getDieArea]
set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top} continue
    set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    set gap [$layer getPitch]
    dict for {pin shapes} $pins {
        foreach shape $shapes {
            lassign $shape on x0 y0 x1 y1
            if {$on ne $layer} continue
            set rects [subtract $rects [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]]
        }
    }
    dict set obstructions [$layer getName] $rects
}

# ABSTRACT
set units [$tech getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($units)))}]
proc um {value} { format %.*f $::digits [expr {double($value) / $::units}] }
proc rect {rect} { join [lmap value $rect { um $value }] " " }

set lef [open $out/$name.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
dict for {pin shapes} $pins {
    set bterm [$block findBTerm $pin]
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND ANALOG ANALOG} [$bterm getSigType]]
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    set previous ""
    foreach shape $shapes {
        set layer [[lindex $shape 0] getName]
        if {$layer ne $previous} { puts $lef "      LAYER $layer ;" }
        puts $lef "        RECT [rect [lrange $shape 1 end]] ;"
        set previous $layer
    }
    puts $lef "    END"
    puts $lef "  END $pin"
}
puts $lef "  OBS"
dict for {layer rects} $obstructions {
    puts $lef "    LAYER $layer ;"
    foreach rect $rects { puts $lef "      RECT [rect $rect] ;" }
}
puts $lef "  END"
puts $lef "END $name\n\nEND LIBRARY"
close $lef

# WRAPPER
# The model's check instantiates the block in a top whose ports pass straight through.
set buses {}
dict for {pin _} $pins {
    set bterm [$block findBTerm $pin]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
        dict lappend buses $base [list $direction $bit]
    } else {
        dict set buses $pin [list [list $direction ""]]
    }
}
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module ${name}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
    set direction [lindex $bits 0 0]
    set indices [lmap bit $bits { lindex $bit 1 }]
    if {[lindex $indices 0] eq ""} {
        puts $wrapper "  $direction $base;"
    } else {
        puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
}
puts $wrapper "  $name u_block ([join [lmap base [dict keys $buses] { format .%s(%s) $base $base }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

puts "Abstract: [dict size $pins] pins, obstructions on [join [dict keys $obstructions] { }]"
