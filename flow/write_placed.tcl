read_db $::env(PLACED_DB)
write_def $::env(OUT).def
write_verilog -remove_cells {TAPCELL*} $::env(OUT).v

# A copy without the scan outputs, for comparison with the RTL in functional mode before the chains are stitched.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(OUT)_functional.v
