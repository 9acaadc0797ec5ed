# The spliced DEF becomes the ECO's database for the flow's final report and GDS. Every instance must stand
# where it stood in the base.

# LIBRARIES AND DESIGN
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(ECO_OUT)/eco.def
set block [ord::get_db_block]

# CELLS AGAINST THE BASE
# Name, cell and place of every instance, read from the base's DEF.
set base {}
set file [open $::env(ECO_BASE_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
        set orient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]
        dict set base $name [list $master $x $y $orient]
    }
}
close $file
set differ {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $base $name] || [dict get $base $name] ne $now} {
        lappend differ $name
    }
}
if {[llength $differ] || [dict size $base] != [llength [$block getInsts]]} {
    puts "ECO: [llength $differ] instances differ from the base ([dict size $base] there, [llength [$block getInsts]] here): [lrange $differ 0 9]"
    exit 1
}
puts "ECO: all [dict size $base] instances as in the base"

write_db $::env(ECO_RESULTS)/6_1_fill.odb
