# ============================================================================
# config.mk : twelve-tile top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
RELEASED_DIR := $(PROJECT_ROOT)/flow/gsf_fitter
LEVEL_DIR    := $(PROJECT_ROOT)/flow/gsf_fitter_n12
TILE_VIEWS   := $(PROJECT_ROOT)/build/gsf_tile_n12/views

export PLATFORM        = asap7
export DESIGN_NAME     = gsf_fitter
export DESIGN_NICKNAME = gsf_fitter_n12

export RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/gsf_fitter.f
export SDC_FILE       = $(PROJECT_ROOT)/constraints/gsf_fitter_n12.flow.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)

# Twelve tiles, and one stall copy for each group of three
export SYNTH_DEFINES = GSF_N_TILES=12 GSF_STALL_COPIES=4 GSF_EGRESS_RESET_COPY=1

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The derivative tile is a hardened block with a view a corner. The SRAMs
# have a typical view only, which both corners read.
SRAM_NAMES = fakeram7_256x32 fakeram_256x64 fakeram7_128x64
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/gsf_tile_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/gsf_tile_fast.lib
export ADDITIONAL_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(TILE_VIEWS)/gsf_tile.lef
export ADDITIONAL_GDS   = $(TILE_VIEWS)/gsf_tile.gds
export GDS_ALLOW_EMPTY  = fakeram.*
export SYNTH_BLACKBOXES = gsf_tile

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# Wire estimates before extraction. The platform's single figure for signal
# wires priced the broadcast buses to the far tiles about 70 ps faster than
# extraction did, so the repairs before routing left them on chains of 2x
# buffers; the level's file therefore has the estimates foretell extraction
# from the extraction rules, through a tool hook.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl
export ESTIMATE_RULES_TCL    = $(PROJECT_ROOT)/tools/estimate_rules.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_CLOCK_GATE_CELLS = ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline, spine, tile sites, SRAM block and strips come from this level's
# floorplan.py, written into floorplan.mk before this stage. The released
# top's hooks then draw them: gap keep-outs and pins, macros, power grid
# and routing layers. This level's macros.tcl adds keep-outs over the strips
# and the middle channel of the input SRAM block.
-include $(PROJECT_ROOT)/build/gsf_fitter_n12/floorplan.mk

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export LEVEL_FLOORPLAN_TCL = $(RELEASED_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(RELEASED_DIR)/pdn.tcl
export FASTROUTE_TCL       = $(LEVEL_DIR)/fastroute.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export SCAN_CHAINS   = core_clk 8 fab_clk 1
export SCAN_NOT_LAST = *first_stage*

# Targets held by the floorplan check
export TARGET_UTILIZATION = 62
export TARGET_ASPECT      = 1.6
export MAX_CHANNEL        = 12
export PIN_SIDES          = core_clk:north core_rst_n:north s_seed_*:west s_hit_*:west m_res_*:east ahb_*:south fab_clk:south fab_rst_n:south scan_*:south test_mode:south
export CENTRED_PINS       = core_clk
# Strips beside the input SRAM block: vertical layers and the share of their
# tracks that global routing uses; over the SRAMs only the second list.
export STRIP_LAYERS       = M3:0.75 M5:0.90 M7:0.90
export STRIP_OVER_SRAMS   = M5 M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.04

export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_ports.tcl
export PRE_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/place_channels.tcl
export PLACE_REPAIR_TCL      = $(FLOW_COMMON)/place_repair.tcl
export PLACE_SETUP_MARGIN    = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_SKEW_LIMIT       = 35
export CTS_NDR              = half

export PRE_CTS_TCL            = $(RELEASED_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/cts_post.tcl

export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The first global route's rip-up rounds were still taking overflow down at
# the flow's default of 30, so they may run to 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(RELEASED_DIR)/grt_post.tcl

export ROUTE_ECO_TCL = $(LEVEL_DIR)/route_eco.tcl
