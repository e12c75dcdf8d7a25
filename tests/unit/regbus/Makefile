# ============================================================================
# Makefile : build and run the register bus unit testbench
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/regbus
SEEDS   ?= 1 2 3 4 5 6 7 8
JOBS    ?= 2

RTL := $(addprefix $(ROOT)/rtl/, \
  gsf_sync.sv gsf_reset_sync.sv gsf_reg_counter.sv \
  gsf_ahb_slave.sv gsf_csr.sv gsf_register_bus.sv)

TB  := $(CURDIR)/gsf_register_bus_tb.sv
BIN := $(BUILD)/obj/Vgsf_register_bus_tb

.PHONY: all lint build run clean

all: lint run

lint:
	verilator --lint-only -Wall --top-module gsf_register_bus $(RTL)

$(BIN): $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/100fs --threads 1 --build-jobs $(JOBS) -Wno-fatal -Wno-INITIALDLY -Wno-ZERODLY \
	  --top-module gsf_register_bus_tb --Mdir $(BUILD)/obj $(RTL) $(TB) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

build: $(BIN)

# Each seed draws another phase of fab_clk against core_clk. A run passes
# only if it prints REGBUS PASS and no error.
run: $(BIN)
	@failed=0; \
	for seed in $(SEEDS); do \
	  $(BIN) +seed=$$seed > $(BUILD)/seed_$$seed.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "REGBUS PASS" $(BUILD)/seed_$$seed.log \
	     && ! grep -q "ERROR\|REGBUS FAIL" $(BUILD)/seed_$$seed.log; then \
	    echo "seed $$seed: pass, $$(grep -c '^latency' $(BUILD)/seed_$$seed.log) latency classes"; \
	  else \
	    echo "seed $$seed: FAIL (exit $$status)"; grep -m5 ERROR $(BUILD)/seed_$$seed.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
