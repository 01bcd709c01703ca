# =============================================================================
# checks.mk: clock tree, SLVT, utilization, scan and reset checks
# =============================================================================

ifndef BENCH_SIM
include tools/sim.mk
endif

CHECK_CPUS     ?= 0-3
CHECK_THREADS  ?= 4
CHECK_PIN      := taskset -c $(CHECK_CPUS)
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7

CHECK_BUILD    ?= $(BUILD)/checks

# -----------------------------------------------------------------------------
# Design under check
# -----------------------------------------------------------------------------

# The level's final layout once it exists, else its placed one. Set
# CHECK_DESIGN to a stage folder, or CHECK_DEF and CHECK_NETLIST alone, to
# choose another. On the final layout the clock tree check reads the SPEF
# that the views read, which the same flow step wrote with the DEF.
# Elsewhere it extracts from a routed DEF or estimates from placement.
CHECK_PLACED    := $(BUILD)/place
CHECK_FINAL     := $(BUILD)/final
CHECK_DESIGN    ?= $(if $(wildcard $(CHECK_FINAL)/txps.def),$(CHECK_FINAL),$(CHECK_PLACED))
CHECK_DEF       ?= $(CHECK_DESIGN)/txps.def
CHECK_NETLIST   ?= $(CHECK_DESIGN)/txps.v
CHECK_SPEF      ?= $(if $(filter $(CHECK_FINAL),$(CHECK_DESIGN)),$(CHECK_FINAL)/txps.spef)
CHECK_CHAINS    ?= $(if $(filter $(CHECK_FINAL),$(CHECK_DESIGN)),$(CHECK_FINAL),$(CHECK_PLACED))/scan_chains.txt
CHECK_FLOORPLAN ?= $(BUILD)/floorplan/swapped.def

CHECK_CELLS     := $(CHECK_BUILD)/cells/asap7_cells.v
CHECK_LIBRARIES := $(CHECK_CELLS) tb/macros/fakeram_256x64.v tb/macros/fakeregfile_32x46.v

CHECKS     := check-clock-tree check-slvt check-utilization check-scan check-reset check-spares
CHECKS_BAD := $(addsuffix -bad,$(CHECKS))

.PHONY: checks checks-bad $(CHECKS) $(CHECKS_BAD)

# A failing case must end in a failed check (exit 1). An error (exit 2)
# means that the check could not run, which proves nothing.
define expect_failure
	status=0; $(1) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: the check failed, as it must"; \
	else echo "$@: expected a failed check, got exit $$status"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

CLOCK_TREE = $(CHECK_PIN) python3 scripts/check_clock_tree.py --platform $(CHECK_PLATFORM)

# Every sink, the memory clock pins behind their gates included, must lie
# in the insertion delay window, not only their mean. The grade's sample
# slot gates and smp_valid take the clock from buffers of their own two
# levels up the tree (clk_port_*), whose sinks are shown as a group.
CLOCK_GRADE := $(if $(filter 1200,$(GRADE)),--branch 'clk_port_*') --every-sink

check-clock-tree:
	$(CLOCK_TREE) --design $(CHECK_DEF) --sdc constraints/txps_func.sdc \
	    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) $(CLOCK_GRADE) --work $(CHECK_BUILD)/clock

# Also a tree whose mean and skew are met but whose earliest sinks arrive
# before the window
check-clock-tree-bad:
	$(call expect_failure,$(CLOCK_TREE) --design tests/cases/unbalanced_clock.def \
	    --sdc tests/cases/unbalanced_clock.sdc $(CLOCK_GRADE) --work $(CHECK_BUILD)/clock_bad)
	$(call expect_failure,$(CLOCK_TREE) --design tests/cases/early_branch.def \
	    --arrivals tests/cases/early_branch_arrivals $(CLOCK_GRADE) --work $(CHECK_BUILD)/clock_bad)

# -----------------------------------------------------------------------------
# SLVT share and utilization
# -----------------------------------------------------------------------------

# Each level's plan (12% at 1.2 GHz, 2% at 1.0 GHz) is shown beside the
# limit but not judged.
SLVT_GRADE := --plan $(if $(filter 1200,$(GRADE)),12,2) --by-class

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_DEF) $(SLVT_GRADE)

check-slvt-bad:
	$(call expect_failure,python3 scripts/check_slvt.py tests/cases/slvt_heavy.v $(SLVT_GRADE))

check-utilization:
	python3 scripts/check_utilization.py --platform $(CHECK_PLATFORM) --floorplan $(CHECK_FLOORPLAN) \
	    --design $(CHECK_PLACED)/txps.def --design $(CHECK_DEF)

check-utilization-bad:
	$(call expect_failure,python3 scripts/check_utilization.py --platform $(CHECK_PLATFORM) \
	    --floorplan tests/cases/unbalanced_clock.def --design tests/cases/unbalanced_clock.def)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Every register within 20 um of a spare cluster of the planned mix, with
# inputs tied and outputs open
SPARE_CHECK = python3 scripts/check_spares.py --platform $(CHECK_PLATFORM)

# Both levels place the clusters after detailed placement and use none.
# A plan that takes two of them, that of the release 1.2 metal fix, must
# fail.
SPARE_PLAN_BAD := --plan tests/cases/spares_fix_plan.toml

check-spares:
	$(SPARE_CHECK) $(CHECK_DEF)

# Clusters out of reach, and the final layout read with the fix's plan
check-spares-bad:
	$(call expect_failure,$(SPARE_CHECK) tests/cases/spares_far.def)
	$(call expect_failure,$(SPARE_CHECK) $(CHECK_DEF) $(SPARE_PLAN_BAD))

# -----------------------------------------------------------------------------
# Gaps at short metal edges
# -----------------------------------------------------------------------------

# The final GDS over the whole die: every gap of M2, M3, M8 and M9 that has
# a short edge on at least one side, against the kit's rule for the two edge
# lengths (scripts/check_metal_gaps.py). The flow's deck never measures a
# gap between a short edge and a long one.
GAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
GAP_CHECK  := $(CHECK_PIN) $(GAP_PYTHON) scripts/check_metal_gaps.py

.PHONY: check-metal-gaps check-metal-gaps-bad

check-metal-gaps: $(CHECK_FINAL)/txps.gds
	mkdir -p $(CHECK_BUILD)
	$(GAP_CHECK) --gds $(CHECK_FINAL)/txps.gds --report $(CHECK_BUILD)/metal_gaps.txt

# M1's gaps at short edges, counted by class with and without the router's
# V1 landing pads (a measure, no pass or fail; run record 26)
.PHONY: measure-m1-gaps
measure-m1-gaps: $(CHECK_FINAL)/txps.gds
	mkdir -p $(CHECK_BUILD)
	$(CHECK_PIN) $(GAP_PYTHON) scripts/measure_m1_gaps.py --gds $(CHECK_FINAL)/txps.gds > $(CHECK_BUILD)/m1_gaps.txt
	cat $(CHECK_BUILD)/m1_gaps.txt

# A small GDS with one gap below its rule on each of M2, M3 and M8, beside
# gaps at their rules
check-metal-gaps-bad:
	mkdir -p $(CHECK_BUILD)
	$(GAP_PYTHON) tests/cases/metal_gaps_case.py --out $(CHECK_BUILD)/metal_gaps_case.gds || exit 2
	$(call expect_failure,$(GAP_CHECK) --gds $(CHECK_BUILD)/metal_gaps_case.gds)

# -----------------------------------------------------------------------------
# Gate-level simulations
# -----------------------------------------------------------------------------

# The kit models only its RVT cells, so the models are rebuilt here for
# every flavour and never committed.
$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECK_PLATFORM) $@

# Builds and runs a testbench on a netlist: $(call check_sim,TOP,TESTBENCH,NETLIST,WORK)
check_sim = $(call BENCH_SIM,$(1),$(CHECK_LIBRARIES),$(2) $(3),$(4),$(CHECK_THREADS))

SCAN_FLUSH = $(CHECK_PIN) python3 scripts/scan_flush.py --chains $(CHECK_CHAINS)
SCAN_TB    = tests/scan/txps_scan_tb.sv
SCAN_BAD   = $(CHECK_BUILD)/scan_bad

check-scan: $(CHECK_CELLS)
	$(SCAN_FLUSH) --netlist $(CHECK_NETLIST) --log $(CHECK_BUILD)/scan/flush.log \
	    --simulate "$(call check_sim,txps_scan_tb,$(SCAN_TB),$(CHECK_NETLIST),$(CHECK_BUILD)/scan)"

check-scan-bad: $(CHECK_CELLS)
	python3 scripts/break_netlist.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --case tests/cases/scan_link_cut.txt --output $(SCAN_BAD)/txps.v
	$(call expect_failure,$(SCAN_FLUSH) --netlist $(SCAN_BAD)/txps.v --log $(SCAN_BAD)/flush.log \
	    --simulate "$(call check_sim,txps_scan_tb,$(SCAN_TB),$(SCAN_BAD)/txps.v,$(SCAN_BAD))")

RESET_CHECK = $(CHECK_PIN) python3 scripts/reset_check.py
RESET_TB    = tests/reset/txps_reset_tb.sv
RESET_BAD   = $(CHECK_BUILD)/reset_bad

# The resets pass a selection of kept cells (txps_reset_bypass). A cut
# found from the reset port lands there on the test-mode input, which the
# bench holds inactive, so the case ties the functional input.
RESET_CASE := tests/cases/reset_bypass_cut.txt

check-reset: $(CHECK_CELLS)
	$(RESET_CHECK) --netlist $(CHECK_NETLIST) --log $(CHECK_BUILD)/reset/reset.log \
	    --simulate "$(call check_sim,txps_reset_tb,$(RESET_TB),$(CHECK_NETLIST),$(CHECK_BUILD)/reset)"

check-reset-bad: $(CHECK_CELLS)
	python3 scripts/break_netlist.py --netlist $(CHECK_NETLIST) \
	    --case $(RESET_CASE) --output $(RESET_BAD)/txps.v
	$(call expect_failure,$(RESET_CHECK) --netlist $(RESET_BAD)/txps.v --log $(RESET_BAD)/reset.log \
	    --simulate "$(call check_sim,txps_reset_tb,$(RESET_TB),$(RESET_BAD)/txps.v,$(RESET_BAD))")

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

# Each check runs even when an earlier one failed.
checks checks-bad:
	@passed=0; failed=0; \
	for target in $(if $(filter checks,$@),$(CHECKS),$(CHECKS_BAD)); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: $$target failed"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
