export DESIGN_NAME = wasat_voq
export PLATFORM = asap7
export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOKS_DIR = $(PROJECT_DIR)/flow

# LIBRARIES
# The slow corner in three flavours; the first gives the taps, ties and fill. Repairs see the fast
# corner too, for hold.
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# The netlist comes from the project's synthesis step (SYNTH_NETLIST_FILES, set by the make include).
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# FLOORPLAN
# Die and core are worked out from the netlist by floorplan.tcl.
export PRE_FLOORPLAN_TCL = $(HOOKS_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(HOOKS_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/scan_swap.tcl
# Flops with an asynchronous set or clear have no scan twin and stay off the chains: the reset
# synchronizers and the APB ready and error flops.
export SCAN_EXCLUDE = u_clock_ctrl.u_*reset*_sync.stage* u_apb_bridge.apb_pready* u_apb_bridge.apb_pslverr*
export TRUNK_CHANNEL = 40
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HOOKS_DIR)/fastroute.tcl
export ROUTING_ADJUSTMENT = 0.25
export M6_ROUTING_ADJUSTMENT = 0
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/pre_global_route.tcl
export M5_GLOBAL_ROUTE_ADJUSTMENT = 0.15

# MACROS
export MACRO_PLACEMENT_TCL = $(HOOKS_DIR)/macros.tcl

# TAPS
export TAPCELL_TCL = $(HOOKS_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CHANNEL_MOUTH_DEPTH = 10
export PIN_EDGE_DEPTH = 6
export PIN_EDGE_DENSITY = 30

# POWER GRID
export PDN_TCL = $(HOOKS_DIR)/pdn.tcl
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_M7_PITCH = 21.6

# CLOCK CELLS
export POST_PDN_TCL = $(HOOKS_DIR)/clock_cells.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare cells are created after the first global placement and then stitched into the scan chains with
# the other flops, by location, ahead of repair_design.
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/post_global_place.tcl

# SPARE CELLS
# One cluster on each point of a 30 um grid outside the SRAM keep-outs (the plan derives pitch and mix).
# Gates are LVT, as the closing repairs' own cells mostly are.
export SPARE_PITCH = 30
export SPARE_CLEARANCE = 4
export SPARE_CLUSTER_WIDTH = 4
export SPARE_GATES = INVx2_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
	AO21x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 AO333x1_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 OA333x1_ASAP7_75t_L:1 \
	XOR2x1_ASAP7_75t_L:1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_FLOPS = 2

# CLOCK TREE
# The trunk from the clock mux to the four taps is built and matched by clock_trunk.tcl, the leaf trees
# by the tree builder below the taps, and clock_leaves.tcl hangs the SRAMs and evens out the regions.
# Every clock cell is SLVT, to keep insertion under the cap, but for the branch buffers that the match after
# detailed routing (trunk_match.tcl, from post_route.tcl) turns to a slower flavour of the same size.
export CLOCK_FLAVOUR = SL
export PRE_CTS_TCL = $(HOOKS_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(HOOKS_DIR)/post_cts.tcl
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export TRUNK_SIZES = $(foreach size,4 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export TRUNK_MATCH = 2
export TRUNK_FLAVOURS = SL L R
export CTS_BUFFERS = $(foreach size,4 6f 8 12f,BUFx$(size)_ASAP7_75t_SL)
export CTS_MAX_SKEW = 25
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
export SRAM_CLOCK_LEAD = 3
export SRAM_CLOCK_PAD = BUFx2_ASAP7_75t_SL
export CLOCK_PAD_CELLS = $(foreach size,2 3 4 5 6f,BUFx$(size)_ASAP7_75t_SL)
export CLOCK_REGION_MATCH = 4
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
# Taken off the shift mode's early input delays while the tree's step repairs hold in both modes.
export SHIFT_HOLD_GUARD = 20
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 5
# The repair in both modes after the tree keeps this much hold slack, since the routed shift-mode paths
# between the APB and core trees came out up to 6 ps below the estimate.
export SHIFT_HOLD_MARGIN = 8
# Slew is repaired to 10% under the kit's 320 ps, since the sign-off's extraction read one scan_en
# branch 13 ps over a limit that the router's estimate met.
export SLEW_MARGIN = 10

# ROUTING
# The global router gets more rounds than the flow's 30 to clear the last edges at the SRAM pin edges.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# The router can stop with a few violations left where its count no longer falls, and a second call goes
# on from its wires (post_route.tcl).
export POST_DETAIL_ROUTE_TCL = $(HOOKS_DIR)/post_route.tcl
