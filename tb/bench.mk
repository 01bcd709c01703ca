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
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/txps_1200.json"))["files"]))')

.PHONY: bench coverage mutants vectors chain chain-periods chain-bad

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

# The sample period is the level's (CLK_PERIOD_PS), and chain-periods runs
# those of both grades in turn.
CHAIN_DIR       := $(BENCH_DIR)/chain
CHAIN_PERIOD_PS ?= $(or $(CLK_PERIOD_PS),1000)
CHAIN_PERIODS   := 1000 833
CHAIN_CELLS     ?= $(CHAIN_DIR)/cells/asap7_cells.v
CHAIN_SOURCES   := tb/macros/fakeram_256x64.v tb/macros/fakeregfile_32x46.v $(BENCH_RTL) tb/txps_chain_tb.sv
CHAIN_RUN        = $(BENCH_PIN) $(call BENCH_SIM,txps_chain_tb,$(CHAIN_CELLS),$(CHAIN_SOURCES),$(CHAIN_DIR),$(BENCH_THREADS))

# The reset selection of the RTL is made of LVT kit cells, which the kit
# does not model, so the models of every flavour are built here.
$(CHAIN_DIR)/cells/asap7_cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7 $@

# Runs the column at each period in turn, all of them even when one fails.
# A good run ends in CHAIN PASS, a bad one (EXPECT=fail) in CHAIN FAIL.
# $(call chain_runs,PERIODS IN PS,PLUSARGS,LOG STEM,EXPECT)
CHAIN_SHOWN := in window|late request|early request|(after a )?lone reset

define chain_runs
	@mkdir -p $(CHAIN_DIR)
	@failed=0; \
	for period in $(1); do \
	  log=$(CHAIN_DIR)/$(3)_$$period.log; status=0; \
	  $(CHAIN_RUN) +period_ns=$$(awk -v ps=$$period 'BEGIN { printf "%.3f", ps / 1000 }') $(2) \
	      > $$log 2>&1 || status=$$?; \
	  grep -E '^(ERROR|txps_chain_tb: clk|$(CHAIN_SHOWN))' $$log | head -40; \
	  if [ $(4) = pass ] && [ $$status -eq 0 ] && grep -qx 'CHAIN PASS' $$log; then \
	    echo "$@ at $$period ps: PASS"; \
	  elif [ $(4) = fail ] && [ $$status -ne 0 ] && grep -qx 'CHAIN FAIL' $$log; then \
	    echo "$@ at $$period ps: PASS, the run failed as it must"; \
	  else echo "$@ at $$period ps: FAIL, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
endef

chain: $(CHAIN_CELLS)
	$(call chain_runs,$(CHAIN_PERIOD_PS),,chain,pass)

chain-periods: $(CHAIN_CELLS)
	$(call chain_runs,$(CHAIN_PERIODS),,chain,pass)

# Requests moved 80 cycles later leave the swap window, so the run must
# fail at either period.
chain-bad: $(CHAIN_CELLS)
	$(call chain_runs,$(CHAIN_PERIODS),+request_offset=80,chain_bad,fail)
