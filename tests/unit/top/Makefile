# ============================================================================
# Makefile : quick tests of the top's stream, scheduling and result units
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/top_unit
THREADS := 4
SEEDS   := 1 2 3

VERILATOR := verilator
VFLAGS    := --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1

MODELS := $(ROOT)/tb/models/fakeram7_256x32.sv \
          $(ROOT)/tb/models/fakeram_256x64.sv \
          $(ROOT)/tb/models/fakeram7_128x64.sv

FRONT_RTL := $(ROOT)/rtl/gsf_sram_256x32.sv \
             $(ROOT)/rtl/gsf_sram_256x64.sv \
             $(ROOT)/rtl/gsf_seed_in.sv \
             $(ROOT)/rtl/gsf_hit_in.sv \
             $(ROOT)/rtl/gsf_scheduler_pairing.sv \
             $(ROOT)/rtl/gsf_scheduler.sv

RESULT_RTL := $(ROOT)/rtl/gsf_sram_128x64.sv \
              $(ROOT)/rtl/gsf_result.sv \
              $(ROOT)/rtl/gsf_stall.sv

FRONT_TESTS  := rules reset full seedfull run throughput stall
RESULT_TESTS := skid stall

.PHONY: all lint front result clean

all: lint front result

# ----------------------------------------------------------------------------
# Lint of each unit on its own
# ----------------------------------------------------------------------------

lint:
	$(VERILATOR) --lint-only -Wall --top-module gsf_seed_in $(MODELS) $(FRONT_RTL)
	$(VERILATOR) --lint-only -Wall --top-module gsf_hit_in $(MODELS) $(FRONT_RTL)
	$(VERILATOR) --lint-only -Wall --top-module gsf_scheduler $(MODELS) $(FRONT_RTL)
	$(VERILATOR) --lint-only -Wall --top-module gsf_result $(MODELS) $(RESULT_RTL)
	$(VERILATOR) --lint-only -Wall --top-module gsf_stall $(RESULT_RTL)

# ----------------------------------------------------------------------------
# Ingress, pairing and frames
# ----------------------------------------------------------------------------

$(BUILD)/front/Vfront_tb: $(MODELS) $(FRONT_RTL) front_harness.sv front_bench.sv front_tb.sv
	mkdir -p $(BUILD)/front
	$(VERILATOR) $(VFLAGS) --top-module front_tb -Mdir $(BUILD)/front $^

front: $(BUILD)/front/Vfront_tb
	@set -e; for test in $(FRONT_TESTS); do for seed in $(SEEDS); do \
	  $< +test=$$test +seed=$$seed > $(BUILD)/front/$$test.$$seed.log 2>&1 || true; \
	  grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/front/$$test.$$seed.log || true; \
	  grep -q "^PASS" $(BUILD)/front/$$test.$$seed.log; \
	done; done

# ----------------------------------------------------------------------------
# Result buffer, skid buffer and stall
# ----------------------------------------------------------------------------

$(BUILD)/result/Vresult_tb: $(MODELS) $(RESULT_RTL) result_tb.sv
	mkdir -p $(BUILD)/result
	$(VERILATOR) $(VFLAGS) --top-module result_tb -Mdir $(BUILD)/result $^

result: $(BUILD)/result/Vresult_tb
	@set -e; for test in $(RESULT_TESTS); do for seed in $(SEEDS); do \
	  $< +test=$$test +seed=$$seed > $(BUILD)/result/$$test.$$seed.log 2>&1 || true; \
	  grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/result/$$test.$$seed.log || true; \
	  grep -q "^PASS" $(BUILD)/result/$$test.$$seed.log; \
	done; done

clean:
	rm -rf $(BUILD)
