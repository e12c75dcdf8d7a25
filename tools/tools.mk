# ============================================================================
# tools.mk : tool commands, thread counts and flow calls
# ============================================================================
# Included by the project's Makefile, which sets ROOT and BUILD.

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

TOOLS := $(ROOT)/tools

SYNTH_THREADS  := 4
LAYOUT_THREADS := 8

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
# $(call flow,LEVEL,TARGETS [VARIABLES]) runs targets of the layout flow for
# one level, with laypnr in place of openroad. The doubled dollars leave the
# level's own settings to the flow's make, which reads its config.mk.
#
# The clock tree options are written out here because -max_skew is laypnr's
# own. CTS_ARGS replaces the flow's other tree settings, so they are repeated
# from the level's config. After detailed routing, laypnr's routed repair
# (route_repair.tcl) aims at the level's setup and hold margins.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  POST_DETAIL_ROUTE_TCL=$(TOOLS)/route_repair.tcl \
  GRT_LIMITS_TCL=$(TOOLS)/grt_limits.tcl \
  ROUTED_SETUP_MARGIN='$$(SETUP_SLACK_MARGIN)' ROUTED_HOLD_MARGIN='$$(HOLD_SLACK_MARGIN)' \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -sink_clustering_size $$(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) -max_skew $$(CTS_SKEW_LIMIT) -apply_ndr $$(CTS_NDR)' \
  $(2)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# gatesyn runs tools/synth.tcl inside the flow's environment, then the flow
# turns its netlist into the first database.
# $(call synthesize,LEVEL,VARIABLES)
synthesize = $(call flow,$(1),run-yosys YOSYS_EXE=$(GATESYN) RUN_YOSYS_ARGS=$(TOOLS)/synth.tcl SYNTH_THREADS=$(SYNTH_THREADS) $(2)) \
  2>&1 | tee $(BUILD)/$(1)/synth.log && \
  $(call flow,$(1),do-1_synth $(2))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,LEVEL,CLOCKS,VARIABLES) proves the level's final
# netlist equal to its RTL, with the scan controls held at 0.
equivalence = $(call flow,$(1),run-yosys YOSYS_EXE=python3 RUN_YOSYS_ARGS=$(TOOLS)/eqcheck_job.py \
  EQUIV_DIR=$(BUILD)/$(1)/eqcheck EQUIV_CLOCKS="$(2)" EQUIV_THREADS=$(LAYOUT_THREADS) \
  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(3))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
flow_floorplan = $(call flow,$(1),do-floorplan)
flow_place     = $(call flow,$(1),do-place)
flow_cts       = $(call flow,$(1),do-cts)
flow_grt       = $(call flow,$(1),do-5_1_grt)
flow_route     = $(call flow,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
flow_final     = $(call flow,$(1),do-finish do-gds)

# One session a corner, each with only that corner's libraries loaded.
flow_view = $(call flow,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=7_views_$(2) CORNERS=$(2) VIEW_DIR=$(BUILD)/$(1)/views)
