# Wasat-VOQ, 1.125 GHz speed grade: the specification's limits for the flat block at the faster clock

kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[power]
macro_mw.fakeram7_64x256 = 3.0       # each SRAM counted at 3 mW on top of its Liberty power

[routing]
top_layer = "M7"                     # signals on M1 to M7

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888                    # 1.125 GHz, rounded down to the picosecond

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]      # hold, setup

# PORTS
[[timing.port]]
name = ["in_*"]                      # ingress, west edge
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["deq_req_*"]                 # dequeue request, east edge
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["deq_cell_*"]                # dequeue cell, east edge
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["hbm_*"]                     # HBM controller, south edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]                     # APB, north edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]                    # scan ports, where the functional SDC times them
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = ["*"]                         # every port in scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_in_beats_per_kcycle"     # at least four beats in every five cycles
min = 800

[[goal]]
figure = "bench_out_cells_per_kcycle"    # one cell out per cycle
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"      # head-cache hit, without contention
max = 6

[[goal]]
figure = "die_area_um2"                  # the released outline: the grade is a drop-in for the released slice
max = 48300
