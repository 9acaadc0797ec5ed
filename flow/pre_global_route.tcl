# M5 RESERVE FOR THE GLOBAL ROUTER
# Placement sees the quarter reserve of fastroute.tcl on every layer, which keeps the cells spread below the
# SRAMs' buses. The global router then gets M5, the least used routing layer after M2 (21% of its tracks),
# with a smaller reserve: every edge that stayed one track over capacity after 100 rounds was a vertical
# one at an SRAM edge (pin edges of the inner columns, the foot of the lower banks, the gap between the
# banks of a column), where M5 is the first free vertical layer above the SRAMs' M1 to M4 obstructions.
# With the M5 reserve at 15% the global route ends with no overflow and detailed routing with no violation.
set_global_routing_layer_adjustment M5 $::env(M5_GLOBAL_ROUTE_ADJUSTMENT)
