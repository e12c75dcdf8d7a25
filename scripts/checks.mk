# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================
# Included by the project's Makefile after tools/tools.mk. The checks read
# what the layout flow has already built, and a missing result fails them.

# Release 1.0's levels by default; check-own12 runs the same checks on the
# twelve-component derivative.
CHECK_TILE   ?= gsf_tile
CHECK_TOP    ?= gsf_fitter
CHECK_DESIGN ?= $(ROOT)/design.json
CHECKS       ?= $(BUILD)/checks
CHECK_TOOLS  = $(ROOT)/tools/checks
TILE_RESULTS = $(BUILD)/$(CHECK_TILE)/results/asap7/$(CHECK_TILE)/base
TOP_RESULTS  = $(BUILD)/$(CHECK_TOP)/results/asap7/$(CHECK_TOP)/base
SRAM_MODELS  = $(foreach name,fakeram7_256x32 fakeram_256x64 fakeram7_128x64,$(ROOT)/tb/models/$(name).sv)

.PHONY: check-own check-own12 check-scan check-scan-tile check-scan-top check-xprop check-flat check-clock

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Each check runs even when an earlier one fails, one at a time, because
# each takes the four threads allowed.
check-own:
	@failed=""; \
	for target in check-scan check-xprop check-flat check-clock; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

check-own12:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-own \
	  CHECK_TILE=gsf_tile_n12 CHECK_TOP=gsf_fitter_n12 CHECK_DESIGN=$(ROOT)/designs/gsf_fitter_n12.json \
	  CHECKS=$(BUILD)/checks_n12

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# About 3 s for the tile and 30 s for the top with its six tiles.
scan_shift = $(PYTHON) $(ROOT)/scripts/scan_shift.py \
  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  --simulator $(CHECK_TOOLS)/simulate.sh \
  --tie scan_en=1 --tie test_mode=1

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(scan_shift) --work $(CHECKS)/scan/$(CHECK_TILE) \
	  --netlist $(TILE_RESULTS)/6_final.v --top gsf_tile --chains $(TILE_RESULTS)/scan_chains.tsv \
	  --clock core_clk --tie core_rst_n=1

check-scan-top:
	$(scan_shift) --work $(CHECKS)/scan/$(CHECK_TOP) \
	  --netlist $(TOP_RESULTS)/6_final.v --top gsf_fitter --chains $(TOP_RESULTS)/scan_chains.tsv \
	  --block $(TILE_RESULTS)/6_final.v:$(TILE_RESULTS)/scan_chains.tsv \
	  $(foreach model,$(SRAM_MODELS),--model $(model)) \
	  --clock core_clk --clock fab_clk --tie core_rst_n=1 --tie fab_rst_n=1

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------
# About 1 s.
check-xprop:
	$(PYTHON) $(ROOT)/scripts/xcheck/xcheck.py --work $(CHECKS)/xcheck --design $(CHECK_DESIGN) \
	  --simulator $(CHECK_TOOLS)/simulate.sh $(foreach model,$(SRAM_MODELS),--model $(model))

# ----------------------------------------------------------------------------
# Flat timing and clock insertion
# ----------------------------------------------------------------------------
# One session a mode and corner, each about 20 s with the six tiles linked.
flat_inputs = FLOW_HOME=$(FLOW_HOME) FLAT_REPORTS=$(CHECKS)/flat \
  FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef

# $(call timing_sessions,SCRIPT,VERDICT,SESSIONS) runs SCRIPT once for each
# mode:corner in SESSIONS and needs the verdict line of each.
timing_sessions = mkdir -p $(CHECKS)/flat; failed=""; \
  for session in $(3); do \
    mode=$${session%%:*}; corner=$${session\#*:}; \
    log=$(CHECKS)/flat/$(basename $(notdir $(1)))_$${mode}_$${corner}.log; \
    env $(flat_inputs) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECK_TOOLS)/timing_session.sh $(1) $$log; \
    sed -n '/^Flat timing:/,$$p' $$log | grep -v '^wrote '; \
    if ! grep -qx "$(2) $$mode $$corner PASS" $$log; then tail -n 3 $$log; failed="$$failed $$session"; fi; \
  done; \
  if [ -n "$$failed" ]; then echo "$(2) failed:$$failed"; exit 1; fi

check-flat:
	@$(call timing_sessions,$(ROOT)/scripts/flat_timing.tcl,FLAT TIMING,func:slow func:fast shift:slow shift:fast)

# About 20 s a corner.
check-clock:
	@$(call timing_sessions,$(ROOT)/scripts/clock_insertion.tcl,CLOCK INSERTION,func:slow func:fast)
