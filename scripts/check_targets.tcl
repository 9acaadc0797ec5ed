foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 {*}[glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                 $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc check {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc microns {value} {
    format %.2f [ord::dbu_to_microns $value]
}

proc square_microns {value} {
    format %.0f [expr {$value / double([ord::microns_to_dbu 1]) ** 2}]
}

# CELL CLASSES
# Fill and decap are both CORE SPACER in the kit's LEF, so the names are matched as well in case a later
# library declares decap as plain CORE.
set counts [dict create taps 0 fill 0 decap 0 ties 0 logic 0 slvt 0 srams 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        dict incr counts srams
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match DECAP* $name]} {
        dict incr counts decap
        continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr counts fill
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr counts taps
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $name]} {
        dict incr counts ties
    } else {
        dict incr counts logic
        if {[string match *_SL $name]} {
            dict incr counts slvt
        }
    }
}
dict with counts {}

set routed 0
set signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "NOTE $routed of $signals signal nets have routed wires"

# UTILIZATION
# Standard cells with taps and ties, fill and decap left out, and the SRAMs, over the core. The core is
# sized for 54% once routed, and the routed design must stay within half a point of that.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$logic ? 100 * ($cell_area + $macro_area) / $core_area : 0}]
check [expr {$logic > 0 && $utilization >= 53.5 && $utilization <= 54.5}] \
    "utilization [format %.2f $utilization]%, target 54% within 53.5% to 54.5% (standard cells [square_microns $cell_area] um2 with $taps taps and $ties ties, $srams SRAMs [square_microns $macro_area] um2, core [square_microns $core_area] um2; $fill fill and $decap decap cells left out)"

# OUTLINE
# Both die and core are 3:2 with the long side horizontal, within 1% of 1.5.
foreach {name box} [list core $core die [$block getDieArea]] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    check [expr {abs($ratio / 1.5 - 1) <= 0.01}] \
        "$name [microns [$box dx]] x [microns [$box dy]] um, ratio [format %.3f $ratio] (3:2 with the long side south, 1.485 to 1.515)"
}

# SLVT SHARE
set share [expr {$logic ? 100.0 * $slvt / $logic : 100}]
check [expr {$logic > 0 && $share <= 28}] \
    "SLVT [format %.1f $share]% of cells, at most 28% ($slvt of $logic standard cells with a master ending in _SL; SRAMs, taps, fill, decap and ties not counted)"

if {$failures} {
    puts "FAIL $failures of 4 target checks"
    exit 1
}
puts "PASS targets"
