# =============================================================================
# gating.mk: memory clock gating check and its bad cases
# =============================================================================

ifndef BENCH_SIM
include tools/sim.mk
endif

# The bench's workload and bulk-delay runs at the level's period, and the
# power probe bench's sweep of every delay from 0 to 64, with the monitor
# of tb/gating bound into the design; scripts/check_gating.py judges their
# logs. The bench's bulk-delay run visits 14 of the 65 delays, the sweep
# all of them.
ifeq ($(GRADE),1200)
GATING_DIR       ?= build/txps_1200/gating
GATING_PERIOD_NS ?= 0.833
GATING_DESIGN    ?= designs/txps_1200.json
else
GATING_DIR       ?= build/txps/gating
GATING_PERIOD_NS ?= 1.0
GATING_DESIGN    ?= design.json
endif
GATING_CPUS      ?= 8-11
GATING_THREADS   ?= 4
GATING_SEED      ?= 1
GATING_PIN       := taskset -c $(GATING_CPUS)
GATING_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATING_DESIGN)"))["files"]))')
GATING_CELLS     := $(GATING_DIR)/cells/asap7_cells.v
GATING_SOURCES   := tb/macros/fakeram_256x64.v tb/macros/fakeregfile_32x46.v $(GATING_RTL) \
                    tb/txps_tb_pkg.sv tb/txps_tb.sv tb/gating/txps_gating_monitor.sv
GATING_RUN        = $(GATING_PIN) $(call BENCH_SIM,txps_tb,$(GATING_CELLS),$(GATING_SOURCES),$(GATING_DIR),$(GATING_THREADS))
SWEEP_SOURCES    := tb/macros/fakeram_256x64.v tb/macros/fakeregfile_32x46.v $(GATING_RTL) \
                    tb/probe/txps_power_tb.sv tb/gating/txps_gating_monitor.sv
SWEEP_RUN         = $(GATING_PIN) $(call BENCH_SIM,txps_power_tb,$(GATING_CELLS),$(SWEEP_SOURCES),$(GATING_DIR)/sweep,$(GATING_THREADS))
GATING_CHECK     := python3 scripts/check_gating.py --period-ns $(GATING_PERIOD_NS)

.PHONY: check-gating check-gating-bad check-gating-bad-store

# Kit models of every flavour, as for the chained bench
$(GATING_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7 $@

# A fresh log with the run's header first and the simulator's exit last,
# from the locked bench or the run that a fourth word names
# $(call gating_run,TEST,PLUSARGS,LOG[,RUN])
define gating_run
	@mkdir -p $(GATING_DIR) && rm -f $(3)
	@echo "GATING run test=$(1) seed=$(GATING_SEED) period_ns=$(GATING_PERIOD_NS) $(2)" > $(3)
	@start=$$(date +%s); status=0; \
	$(or $(4),$(GATING_RUN)) +test=$(1) +seed=$(GATING_SEED) +period_ns=$(GATING_PERIOD_NS) $(2) >> $(3) 2>&1 || status=$$?; \
	echo "GATING sim_exit $$status seconds=$$(( $$(date +%s) - start ))" >> $(3); \
	echo "$@: $(1) run$(if $(2), $(2)) done in $$(( $$(date +%s) - start )) s, exit $$status, log $(3)"
endef

# The check of a bad case passes only when the check fails, and every
# finding is of the expected kind.
# $(call gating_expect_fail,CHECK ARGUMENTS,FINDING PATTERN,OUTPUT)
define gating_expect_fail
	@status=0; $(GATING_CHECK) $(1) > $(3) 2>&1 || status=$$?; cat $(3); \
	if [ $$status -eq 1 ] && grep -qx 'GATING FAIL.*' $(3) && grep -qE '^FAIL $(2)' $(3) \
	    && ! grep -E '^FAIL ' $(3) | grep -qvE '^FAIL $(2)'; then \
	  echo "$@: PASS, the check failed as it must"; \
	else echo "$@: FAIL, the check did not fail for the expected reason, see $(3)"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

check-gating: $(GATING_CELLS)
	$(call gating_run,workload,,$(GATING_DIR)/workload.log)
	$(call gating_run,bulk_delay,,$(GATING_DIR)/bulk_delay.log)
	$(call gating_run,sweep,,$(GATING_DIR)/sweep.log,$(SWEEP_RUN))
	@status=0; $(GATING_CHECK) --workload $(GATING_DIR)/workload.log --bulk $(GATING_DIR)/bulk_delay.log \
	    --sweep $(GATING_DIR)/sweep.log > $(GATING_DIR)/check.txt 2>&1 || status=$$?; \
	cat $(GATING_DIR)/check.txt; exit $$status

# The second file's gate forced open at delays 1 to 31, all the delays
# that use the first file alone. The bench's run visits 1 to 5, 30 and 31
# of them, and the sweep every one, delay 10 among them, which must be
# found. A copy of that log with the first file's read clock taken out at
# delay 40 must be found idle there.
check-gating-bad: $(GATING_CELLS)
	$(call gating_run,bulk_delay,+gating_bad=second,$(GATING_DIR)/bulk_delay_bad.log)
	$(call gating_expect_fail,--bad --bulk $(GATING_DIR)/bulk_delay_bad.log,\[forbidden\] second file: .* at delay,$(GATING_DIR)/check_bad.txt)
	$(call gating_run,sweep,+gating_bad=second,$(GATING_DIR)/sweep_bad.log,$(SWEEP_RUN))
	$(call gating_expect_fail,--bad --sweep $(GATING_DIR)/sweep_bad.log,\[forbidden\] second file: .* at delay,$(GATING_DIR)/check_bad_sweep.txt)
	@grep -q '^FAIL \[forbidden\] second file: .* at delay 10, ' $(GATING_DIR)/check_bad_sweep.txt && \
	  echo "$@: the sweep found the second file clocked at delay 10" || \
	  { echo "$@: FAIL, the sweep did not find the second file clocked at delay 10"; exit 1; }
	sed -E 's/^(GATING bulk .* delay=40 .*first_rclk=)[0-9]+/\10/' $(GATING_DIR)/sweep_bad.log > $(GATING_DIR)/sweep_bad_idle.log
	$(call gating_expect_fail,--bad --sweep $(GATING_DIR)/sweep_bad_idle.log,(\[forbidden\] second file: .* at delay|\[vacuous\] first file: no first_rclk edge at delays 40$$),$(GATING_DIR)/check_bad_idle.txt)
	@grep -qx 'FAIL \[vacuous\] first file: no first_rclk edge at delays 40' $(GATING_DIR)/check_bad_idle.txt && \
	  echo "$@: the sweep's log with no first file read clock at delay 40 was found idle there" || \
	  { echo "$@: FAIL, a first file idle at delay 40 was not found"; exit 1; }

# Tap store 0's gate forced open throughout the workload run
check-gating-bad-store: $(GATING_CELLS)
	$(call gating_run,workload,+gating_bad=store,$(GATING_DIR)/workload_bad.log)
	$(call gating_expect_fail,--bad --workload $(GATING_DIR)/workload_bad.log,\[(forbidden|share)\] store 0:,$(GATING_DIR)/check_bad_store.txt)
