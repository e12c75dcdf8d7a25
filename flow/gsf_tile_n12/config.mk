# ============================================================================
# config.mk : twelve-component tile layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
LEVEL_DIR    := $(PROJECT_ROOT)/flow/gsf_tile

export PLATFORM        = asap7
export DESIGN_NAME     = gsf_tile
export DESIGN_NICKNAME = gsf_tile_n12

export RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/gsf_tile.f
export SDC_FILE       = $(PROJECT_ROOT)/constraints/gsf_tile.flow.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)

# LVT first: it gives the flops, the clock tree and the fill. SLVT is allowed
# for speed, up to 35% of the cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform sets its own list after this file, so the list is overridden.
# DFFHQx4 has no scan twin; scan flops and clock gates stay available to the
# sizing steps.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/wire_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_CLOCK_GATE_CELLS = ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline and core, written by outline.py from the synthesized netlist before
# this stage, as for the release's tile. The derivative's columns hold six
# tiles, so the tile is wide and low, with its pin edge on a short side: at
# 1.70 the die is about 118 x 70.5 um, and six tiles and five gaps of about
# 10 um fill the column of a 1.6:1 die around a spine of about 59 um.
-include $(PROJECT_ROOT)/build/gsf_tile_n12/outline.mk
export TILE_ASPECT = 1.70

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export LEVEL_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/floorplan_post.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

export SCAN_CHAINS   = core_clk 4
export SCAN_NOT_LAST =

# Targets held by the floorplan check
export TARGET_UTILIZATION = 68
export PIN_SIDES          = *:east
export CENTRED_PINS       = core_clk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.04

# Pins take both horizontal layers under the tile's top, M4 and M6; with M4
# alone the top's global route overflowed at the tiles' pin edges.
export PRE_IO_PLACEMENT_TCL  = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/place_repair.tcl
export PLACE_SETUP_MARGIN    = 10
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tile's tree has 250 ps of the 650 ps insertion budget; the skew limit
# leaves most of the 120 ps for the top's trunk.
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_SKEW_LIMIT       = 30
export CTS_NDR              = half

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_post.tcl

# Hold inside the tile reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10
# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# After the routed repair, a placement ECO moves a cell under each spot where
# the router gave up, and routes that cell's nets again (run T7).
export ROUTE_ECO_TCL = $(FLOW_COMMON)/route_eco.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The top's sign-off times the tile at the typical corner too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
