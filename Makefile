# ============================================================================
# Makefile : tile and top from RTL to hand-off views
# ============================================================================
# A stage runs again only when the content of its inputs, or the stage
# before it, has changed; stamps are kept under build/LEVEL/stamps.

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include $(ROOT)/tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON := python3
STAGE  := $(PYTHON) $(ROOT)/flow/common/stage.py

.PHONY: all tile top views views12 check check12 clean
all: views

tile:  tile.views
top:   top.final
views: tile.views top.views
views12: tile12.views top12.views

include $(ROOT)/scripts/checks.mk

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Release 1.0 is tile and top at six tiles. The twelve-component derivative
# builds the same modules as levels of their own: its tile with a new outline
# and pins, its top with twelve instances of that tile.
LEVELS := tile top tile12 top12

tile_design   := gsf_tile
tile_module   := gsf_tile
tile_outline  := $(BUILD)/tile_outline.txt
tile_shape    := $(ROOT)/flow/gsf_tile/outline.py

top_design    := gsf_fitter
top_module    := gsf_fitter
top_block     := tile
top_tiles     := 6
top_shape     := $(ROOT)/flow/gsf_fitter/floorplan.py

tile12_design  := gsf_tile_n12
tile12_module  := gsf_tile
tile12_outline := $(BUILD)/gsf_tile_n12/outline.txt
tile12_shape   := $(ROOT)/flow/gsf_tile/outline.py
tile12_scripts := $(ROOT)/flow/gsf_tile

top12_design  := gsf_fitter_n12
top12_module  := gsf_fitter
top12_block   := tile12
top12_tiles   := 12
top12_shape   := $(ROOT)/flow/gsf_fitter_n12/floorplan.py
top12_scripts := $(ROOT)/flow/gsf_fitter
top12_hooks   := $(TOOLS)/estimate_rules.tcl

STAGES := synth floorplan place cts grt route final views

design   = $($(1)_design)
block    = $($(1)_block)
results  = $(BUILD)/$(call design,$(1))/results/asap7/$(call design,$(1))/base
stamp    = $(BUILD)/$(call design,$(1))/stamps/$(2).sha
config   = $(ROOT)/flow/$(call design,$(1))/config.mk
rtl_list = $(or $(RTL_FILE_LIST_$(1)),$(ROOT)/rtl/$($(1)_module).f)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# Each stage reads its own section of the level's config.mk; the design
# section counts for synthesis and so for everything after it. The tool
# hooks that a level's config.mk names (LEVEL_hooks) count from its floorplan.
common_tcl = $(ROOT)/flow/common

inputs_synth = --section $(call config,$(1)):Design --section $(call config,$(1)):Synthesis \
  --list $(call rtl_list,$(1)) \
  $(wildcard $(ROOT)/constraints/$($(1)_module).*.sdc) \
  $(if $(filter-out $($(1)_module),$(call design,$(1))),$(wildcard $(ROOT)/constraints/$(call design,$(1)).*.sdc)) \
  $(TOOLS)/synth.tcl $(TOOLS)/tools.mk \
  $(if $(call block,$(1)),$(call stamp,$(call block,$(1)),views))

inputs_floorplan = --section $(call config,$(1)):Floorplan \
  $(common_tcl)/floorplan_post.tcl $(common_tcl)/scan_swap.tcl \
  $(if $(call block,$(1)),$($(call block,$(1))_outline)) $($(1)_shape) \
  $(wildcard $(foreach folder,$(ROOT)/flow/$(call design,$(1)) $($(1)_scripts),$(folder)/*.tcl $(folder)/*.py)) \
  $($(1)_hooks)

inputs_place = --section $(call config,$(1)):Placement \
  $(common_tcl)/scan_stitch.tcl $(common_tcl)/place_repair.tcl $(common_tcl)/place_post.tcl

inputs_cts = --section $(call config,$(1)):Clock\ tree \
  $(common_tcl)/cts_post.tcl $(common_tcl)/wire_rc.tcl

inputs_grt   = --section $(call config,$(1)):Routing $(TOOLS)/grt_limits.tcl
inputs_route = --section $(call config,$(1)):Routing $(TOOLS)/route_repair.tcl $(common_tcl)/route_eco.tcl
inputs_final = --section $(call config,$(1)):Finishing

inputs_views = $(common_tcl)/views.tcl \
  $(wildcard $(ROOT)/constraints/$($(1)_module).*.sdc)

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
output_synth     = $(call results,$(1))/1_synth.odb
output_floorplan = $(call results,$(1))/2_floorplan.odb
output_place     = $(call results,$(1))/3_place.def
output_cts       = $(call results,$(1))/4_cts.odb
output_grt       = $(call results,$(1))/5_1_grt.odb
output_route     = $(call results,$(1))/5_route.odb
output_final     = $(call results,$(1))/6_final.gds
output_views     = $(BUILD)/$(call design,$(1))/views/$($(1)_module)_fast.lib

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------
run_synth     = mkdir -p $(BUILD)/$(call design,$(1)) && \
  $(call synthesize,$(call design,$(1)),RTL_FILE_LIST=$(call rtl_list,$(1)))
cell_lefs   = $(foreach vt,L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tile_aspect = $(shell sed -n 's/^export TILE_ASPECT *= *//p' $(call config,$(1)))

run_floorplan = $(if $(call block,$(1)),$(PYTHON) $($(1)_shape) $(BUILD)/$(call design,$(1))/floorplan.mk \
    --tiles $($(1)_tiles) --tile-outline $($(call block,$(1))_outline) &&) \
  $(if $(call block,$(1)),,$(PYTHON) $($(1)_shape) $(call results,$(1))/1_2_yosys.v $(BUILD)/$(call design,$(1))/outline.mk $(cell_lefs) --aspect $(call tile_aspect,$(1)) &&) \
  $(call flow_floorplan,$(call design,$(1))) && \
  $(if $(call block,$(1)),true,cp $(call results,$(1))/outline.txt $($(1)_outline))
run_place     = $(call flow_place,$(call design,$(1)))
run_cts       = $(call flow_cts,$(call design,$(1)))
run_grt       = $(call flow_grt,$(call design,$(1)))
run_route     = $(call flow_route,$(call design,$(1)))
run_final     = $(call flow_final,$(call design,$(1)))
run_views     = rm -rf $(BUILD)/$(call design,$(1))/views && \
  $(call flow_view,$(call design,$(1)),slow) && \
  $(call flow_view,$(call design,$(1)),fast) \
  $(if $(call block,$(1)),,&& $(call flow_view,$(call design,$(1)),typical))

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) stage before
define stage_rule
.PHONY: $(1).$(2)
$(1).$(2): $(if $(3),$(1).$(3)) $(if $(and $(call block,$(1)),$(filter synth,$(2))),$(call block,$(1)).views)
	@$$(STAGE) check $$(call stamp,$(1),$(2)) $(if $(3),--after $$(call stamp,$(1),$(3))) \
	  --output $$(call output_$(2),$(1)) $$(call inputs_$(2),$(1)) || \
	{ $$(call run_$(2),$(1)) && $$(STAGE) stamp $$(call stamp,$(1),$(2)); }
endef

before_floorplan = synth
before_place     = floorplan
before_cts       = place
before_grt       = cts
before_route     = grt
before_final     = route
before_views     = final

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval $(call stage_rule,$(level),$(stage),$(before_$(stage))))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tile_clocks   := core_clk
top_clocks    := core_clk fab_clk
tile12_clocks := core_clk
top12_clocks  := core_clk fab_clk

.PHONY: $(addsuffix .equiv,$(LEVELS)) $(addsuffix .check,$(LEVELS))
$(addsuffix .equiv,$(LEVELS)): %.equiv: %.final
	$(call equivalence,$(call design,$*),$($*_clocks),RTL_FILE_LIST=$(call rtl_list,$*))

$(addsuffix .check,$(LEVELS)): %.check:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py $(call design,$*)

check: tile.check top.check
check12: tile12.check top12.check

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(call design,$(level))) $(BUILD)/tile_outline.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Release 1.0 and the derivative run side by side, each in two lanes: one
# lays the design out and checks the layout, the other runs the model, the
# bench and the function checks. A layout takes 8 threads and a function
# run 4; the flows are only partly parallel, so the four lanes keep the
# cores busy without many more runnable threads than cores. A lane runs
# every step, and fails at the end if any step failed.
SIGNOFF := signoff
CI_LANES := release-flow release-function derivative-flow derivative-function
release-flow_STEPS        := ci-flow ci-gate-tile ci-gate-top ci-early-tile ci-early-top ci-floorplan ci-equiv
release-function_STEPS    := ci-model ci-survivors ci-bench ci-function-tile ci-function-top
derivative-flow_STEPS     := ci-flow12 ci-gate-tile12 ci-gate-top12 ci-early-tile12 ci-early-top12 \
  ci-floorplan12 ci-equiv12
derivative-function_STEPS := ci-survivors12 ci-bench12 ci-function-tile12 ci-function-top12
CI_STEPS   := $(release-flow_STEPS) $(release-function_STEPS)
CI12_STEPS := $(derivative-flow_STEPS) $(derivative-function_STEPS)

# $(call ci_lane,STEPS) runs the steps one after another.
ci_lane = failed=""; passed=0; \
  for step in $(1); do \
    echo "== $$step"; start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
    else failed="$$failed $$step"; result=FAILED; fi; \
    echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
  done; \
  count=$$(echo $$failed | wc -w); \
  echo "$$passed passed, $$count failed"; \
  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: ci $(addprefix ci-,$(CI_LANES)) $(CI_STEPS) $(CI12_STEPS)
ci:
	@mkdir -p $(BUILD)/ci; start=$$(date +%s); pids=""; \
	for lane in $(CI_LANES); do \
	  $(MAKE) --no-print-directory ci-$$lane > $(BUILD)/ci/$$lane.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; summary=""; set -- $(CI_LANES); \
	for pid in $$pids; do \
	  if wait $$pid; then summary="$$summary $$1:0"; else summary="$$summary $$1:1"; status=1; fi; shift; \
	done; \
	for lane in $(CI_LANES); do echo "==== lane $$lane"; cat $(BUILD)/ci/$$lane.log; done; \
	echo "==== summary"; \
	for lane in $(CI_LANES); do grep -h '^== .* in [0-9]* s$$' $(BUILD)/ci/$$lane.log | sed "s/^/$$lane /"; done; \
	echo "lane exits:$$summary; $$(( $$(date +%s) - start )) s in all"; \
	exit $$status

$(addprefix ci-,$(CI_LANES)): ci-%:
	@$(call ci_lane,$($*_STEPS))

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ROOT)/model

# Mutants that survive the bench, checked to change no output
ci-survivors:
	$(PYTHON) $(ROOT)/tests/mutant_survivors.py

ci-survivors12:
	$(PYTHON) $(ROOT)/tests/mutant_survivors.py --tiles 12

ci-bench:
	bash $(ROOT)/tests/run_bench.sh

ci-bench12:
	bash $(ROOT)/tests/run_bench.sh designs/gsf_fitter_n12.json

ci-function-tile:
	$(SIGNOFF) run signoff/gsf_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function_tile

ci-function-top:
	$(SIGNOFF) run signoff/gsf_fitter.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function_top

ci-function-tile12:
	$(SIGNOFF) run signoff/gsf_tile_n12.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function_tile_n12

ci-function-top12:
	$(SIGNOFF) run signoff/gsf_fitter_n12.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function_top_n12

ci-flow: top.final

ci-flow12: top12.final

ci-gate-tile:
	$(PYTHON) $(ROOT)/scripts/flow_gate.py gsf_tile

ci-gate-top:
	$(PYTHON) $(ROOT)/scripts/flow_gate.py gsf_fitter

ci-gate-tile12:
	$(PYTHON) $(ROOT)/scripts/flow_gate.py gsf_tile_n12

ci-gate-top12:
	$(PYTHON) $(ROOT)/scripts/flow_gate.py gsf_fitter_n12

ci-early-tile:
	$(SIGNOFF) run signoff/gsf_tile.toml --early $(call results,tile)/3_place.def --out $(BUILD)/signoff/ci_early_tile

ci-early-top:
	$(SIGNOFF) run signoff/gsf_fitter.toml --early $(call results,top)/3_place.def --out $(BUILD)/signoff/ci_early_top

ci-early-tile12:
	$(SIGNOFF) run signoff/gsf_tile_n12.toml --early $(call results,tile12)/3_place.def --out $(BUILD)/signoff/ci_early_tile_n12

ci-early-top12:
	$(SIGNOFF) run signoff/gsf_fitter_n12.toml --early $(call results,top12)/3_place.def --out $(BUILD)/signoff/ci_early_top_n12

ci-floorplan: check

ci-floorplan12: check12

ci-equiv: tile.equiv top.equiv

ci-equiv12: tile12.equiv top12.equiv

# One view of a level, without the stage stamps: make view-typical LEVEL=tile
.PHONY: view-%
view-%:
	$(call flow_view,$(call design,$(LEVEL)),$*)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# One whole run at a time: the tile first, since the top's levels check
# reads the tile's run. Every part runs, and the target fails at the end if
# any part failed. The figures of each run go into runs/signoff.csv.
SIGNOFF_ARGS := -j 8 --record

.PHONY: signoff release
signoff: views
	@failed=""; \
	$(SIGNOFF) run signoff/gsf_tile.toml $(SIGNOFF_ARGS) || failed="$$failed gsf_tile"; \
	$(SIGNOFF) run signoff/gsf_fitter.toml $(SIGNOFF_ARGS) || failed="$$failed gsf_fitter"; \
	$(MAKE) --no-print-directory check-own || failed="$$failed check-own"; \
	$(MAKE) --no-print-directory check || failed="$$failed check"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# The twelve-component derivative, in the same order
.PHONY: signoff12
signoff12: views12
	@failed=""; \
	$(SIGNOFF) run signoff/gsf_tile_n12.toml $(SIGNOFF_ARGS) || failed="$$failed gsf_tile_n12"; \
	$(SIGNOFF) run signoff/gsf_fitter_n12.toml $(SIGNOFF_ARGS) || failed="$$failed gsf_fitter_n12"; \
	$(MAKE) --no-print-directory check-own12 || failed="$$failed check-own12"; \
	$(MAKE) --no-print-directory check12 || failed="$$failed check12"; \
	if [ -n "$$failed" ]; then echo "make signoff12 failed:$$failed"; exit 1; fi; \
	echo "make signoff12 passed"

# The release bars after a whole sign-off, each in a folder of its own
release: signoff
	@failed=""; \
	for level in gsf_tile gsf_fitter; do \
	  $(SIGNOFF) run signoff/$$level.toml --release -j 8 --out $(BUILD)/signoff/release_$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi; \
	echo "release passed"
