# ============================================================================
# Makefile : collapse and result unit bench against the model
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/collapse/unit
PYTHON ?= python3
JOBS   ?= 1

RTL := $(addprefix $(ROOT)/rtl/, gsf_collapse.sv gsf_collapse_align.sv gsf_collapse_rank.sv \
       gsf_result_calc.sv gsf_result_calc_round.sv gsf_recip_table.sv)

# ============================================================================
# Runs: tile count, vector seed, hold percentage
# ============================================================================

RUNS := 12-1-0 12-1-35 12-2-50 12-3-25 12-4-0 6-5-30 8-6-30 10-7-30

.PHONY: all lint clean
.SECONDARY:
.SECONDEXPANSION:
all: $(foreach run,$(RUNS),$(BUILD)/run-$(run).log)

tiles = $(word 1,$(subst -, ,$1))
seed  = $(word 2,$(subst -, ,$1))
hold  = $(word 3,$(subst -, ,$1))

# ============================================================================
# Lint
# ============================================================================

lint:
	for tiles in 12 10 8 6; do \
	  verilator --lint-only -Wall -GN_TILES=$$tiles --top-module gsf_collapse $(RTL) || exit 1; \
	  verilator --lint-only -Wall -GN_TILES=$$tiles --top-module gsf_result_calc $(RTL) || exit 1; \
	done

# ============================================================================
# Build and run
# ============================================================================

$(BUILD)/tiles-%/Vtb_collapse: tb_collapse.sv $(RTL)
	mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --x-assign unique --x-initial unique -GN_TILES=$* \
	  --top-module tb_collapse --Mdir $(@D) tb_collapse.sv $(RTL) > $(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; exit 1)

$(BUILD)/vectors-%/counts.hex: gen_vectors.py $(ROOT)/model/gsf_model.py
	$(PYTHON) gen_vectors.py --out $(@D) --tiles $(call tiles,$*) --seed $(call seed,$*)

$(BUILD)/run-%.log: $(BUILD)/vectors-%/counts.hex $$(BUILD)/tiles-$$(call tiles,$$*)/Vtb_collapse
	cd $(ROOT) && $(BUILD)/tiles-$(call tiles,$*)/Vtb_collapse +verilator+rand+reset+2 \
	  +verilator+seed+$(call seed,$*) +vectors=$(BUILD)/vectors-$* +seed=$(call seed,$*) \
	  +hold_percent=$(call hold,$*) > $@.part 2>&1; status=$$?; cat $@.part; \
	  grep -q "^BENCH PASS" $@.part && [ $$status -eq 0 ] && mv $@.part $@

clean:
	rm -rf $(BUILD)
