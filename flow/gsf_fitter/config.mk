# ============================================================================
# config.mk : fitter top level layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
LEVEL_DIR    := $(PROJECT_ROOT)/flow/gsf_fitter
TILE_VIEWS   := $(PROJECT_ROOT)/build/gsf_tile/views

export PLATFORM        = asap7
export DESIGN_NAME     = gsf_fitter
export DESIGN_NICKNAME = gsf_fitter

export RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/gsf_fitter.f
export SDC_FILE       = $(PROJECT_ROOT)/constraints/gsf_fitter.flow.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The tile is a hardened block with a view a corner. The SRAMs have a
# typical view only, which both corners read.
SRAM_NAMES = fakeram7_256x32 fakeram_256x64 fakeram7_128x64
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/gsf_tile_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/gsf_tile_fast.lib
export ADDITIONAL_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(TILE_VIEWS)/gsf_tile.lef
export ADDITIONAL_GDS   = $(TILE_VIEWS)/gsf_tile.gds
export GDS_ALLOW_EMPTY  = fakeram.*
export SYNTH_BLACKBOXES = gsf_tile

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/wire_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_CLOCK_GATE_CELLS = ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline, core and spine come from the tile's outline, written by the
# floorplan's own script into floorplan.mk before this stage. Its hooks also
# place every pin at the floorplan.
-include $(PROJECT_ROOT)/build/gsf_fitter/floorplan.mk

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export LEVEL_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.04

export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/place_channels.tcl
export PLACE_REPAIR_TCL      = $(FLOW_COMMON)/place_repair.tcl
export PLACE_SETUP_MARGIN    = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk down the spine has 300 ps of the 650 ps insertion budget.
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
# With the SRAM block at the core's top, a skew bound of 60 ps left the
# top's registers 88 ps apart after routing and the ingress registers by the
# north clock pin 40 ps after the port registers' mean (sign-off run S8).
export CTS_SKEW_LIMIT       = 35
export CTS_NDR              = half

# The SRAMs' clock pins leave the tree builder and join the register leaves
# after it, so that they are clocked with the registers around them.
export PRE_CTS_TCL            = $(LEVEL_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/cts_post.tcl

# The tile's timing model carries no derate on its own clock and data paths,
# which flat timing derates by 5% (about 14 ps on the broadcast inputs). The
# setup margin covers that.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The flow's own repair on global routes rerouted every net of the top and
# left 248% of the tracks asked for. The level's hook repairs timing there,
# and slew and load only where a limit is broken, and reroutes only the nets
# that these repairs change.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(LEVEL_DIR)/grt_post.tcl

# After the routed repair, a placement ECO moves a cell under each spot where
# the router gave up, and routes that cell's nets again.
export ROUTE_ECO_TCL = $(FLOW_COMMON)/route_eco.tcl
