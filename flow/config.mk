export DESIGN_NAME = wasat_voq
export PLATFORM = asap7
export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOKS_DIR = $(PROJECT_DIR)/flow

# LIBRARIES
# The slow corner in three flavours; the first gives the taps, ties and fill.
export CORNER = WC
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

# MACROS
export MACRO_PLACEMENT_TCL = $(HOOKS_DIR)/macros.tcl

# TAPS
export TAPCELL_TCL = $(HOOKS_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CHANNEL_MOUTH_DEPTH = 10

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
