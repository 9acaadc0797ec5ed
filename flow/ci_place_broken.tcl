# Writes a copy of the placed design with the first tail bank lifted by half an M4 track, for the self-test
# of ci_place.tcl, which must then name that bank's pins as off the M4 tracks.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set inst [$block findInst u_tail_cache.u_tail_bank0.u_sram]
set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set track_ys [$grid getGridY]
set pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + $pitch / 2}]
$inst setPlacementStatus FIRM
write_db $::env(BROKEN_DB)
