set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each plain flop becomes its scan twin of the same drive and flavour (DFFHQNx2 to SDFHx2).
# SE goes to scan_en, which is low in functional mode, and SI to the flop's own QN until the chains are stitched.
# Flops that match SCAN_EXCLUDE stay plain; any other flop without a twin stops the flow.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        continue
    }
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept "$name ([$master getName])"
        continue
    }
    if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge rest]} {
        error "$name ([$master getName]) has no scan twin and is not in SCAN_EXCLUDE"
    }
    set twin [$db findMaster SDF$edge$rest]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [expr {$output ne "NULL" ? $output : $data}]
    incr swapped
}

puts "Scan swap: $swapped flops now scan flops, [llength $kept] left plain"
foreach name $kept {
    puts "Scan swap: left plain $name"
}
