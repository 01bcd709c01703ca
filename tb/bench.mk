# =============================================================================
# bench.mk: testbench, coverage, mutant and column targets
# =============================================================================

ifndef BENCH_SIM
include tools/sim.mk
endif

BENCH_DIR     ?= build/bench2
BENCH_CPUS    ?= 4-7
BENCH_THREADS ?= 4
BENCH_SEED    ?= 1
BENCH_PIN     := taskset -c $(BENCH_CPUS)
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: bench coverage mutants vectors chain chain-bad

# -----------------------------------------------------------------------------
# Function checks of the sign-off command
# -----------------------------------------------------------------------------

bench:
	$(BENCH_PIN) signoff run signoff/txps.toml --only design,bench --out $(BENCH_DIR)/bench -j $(BENCH_THREADS)

coverage:
	$(BENCH_PIN) signoff run signoff/txps.toml --only coverage --out $(BENCH_DIR)/coverage -j $(BENCH_THREADS)

# About seven minutes for each seed
mutants:
	$(BENCH_PIN) signoff run signoff/txps.toml --only mutants --seed $(BENCH_SEED) \
	    --out $(BENCH_DIR)/mutants_seed$(BENCH_SEED) -j $(BENCH_THREADS)

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------

vectors:
	python3 -m model.txps_model --selftest
	python3 -m model.txps_model vectors --seed 1 $(if $(TAPS),--taps $(TAPS)) --out tests/cases/txps_vectors.hex

# -----------------------------------------------------------------------------
# Column of copies on one sync bus
# -----------------------------------------------------------------------------

CHAIN_DIR     := $(BENCH_DIR)/chain
CHAIN_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHAIN_SOURCES := tb/macros/fakeram_256x64.v tb/macros/fakeregfile_32x46.v $(BENCH_RTL) tb/txps_chain_tb.sv
CHAIN_RUN      = $(BENCH_PIN) $(call BENCH_SIM,txps_chain_tb,$(CHAIN_CELLS),$(CHAIN_SOURCES),$(CHAIN_DIR),$(BENCH_THREADS))

chain:
	@mkdir -p $(CHAIN_DIR)
	@status=0; $(CHAIN_RUN) > $(CHAIN_DIR)/chain.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|in window|late request|early request|(after a )?lone reset)' $(CHAIN_DIR)/chain.log | head -40; \
	if [ $$status -eq 0 ] && grep -qx 'CHAIN PASS' $(CHAIN_DIR)/chain.log; then echo "chain: PASS"; \
	else echo "chain: FAIL, see $(CHAIN_DIR)/chain.log"; exit 1; fi

# Requests moved 80 cycles later leave the swap window, so the run must fail
chain-bad:
	@mkdir -p $(CHAIN_DIR)
	@status=0; $(CHAIN_RUN) +request_offset=80 > $(CHAIN_DIR)/chain_bad.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|in window)' $(CHAIN_DIR)/chain_bad.log | head -20; \
	if [ $$status -ne 0 ] && grep -qx 'CHAIN FAIL' $(CHAIN_DIR)/chain_bad.log; then echo "chain-bad: PASS, the run failed"; \
	else echo "chain-bad: FAIL, requests outside the window passed"; exit 1; fi
