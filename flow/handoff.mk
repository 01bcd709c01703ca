# =============================================================================
# handoff.mk: hand-off SDC per mode, abutment and neighbour hold
# =============================================================================

# Each level hands off from a folder beside its own layout.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_FINAL   := $(BUILD)/final
HANDOFF_CPUS    ?= 13-14
HANDOFF_THREADS ?= 2
HANDOFF_PIN     := taskset -c $(HANDOFF_CPUS)
HANDOFF_MODES   := func shift
HANDOFF_LIBS     = $(call view_libs,SS)

.PHONY: handoff-final handoff-sdc check-handoff-sdc check-handoff-sdc-bad check-abutment check-abutment-bad \
        sync-hold sync-hold-bad

# -----------------------------------------------------------------------------
# Hand-off SDC
# -----------------------------------------------------------------------------

HANDOFF_INPUTS := $(HANDOFF_FINAL)/txps.v $(HANDOFF_FINAL)/txps.spef $(CONSTRAINTS) \
                  flow/handoff_sdc.tcl scripts/sdc_summary.tcl

# The final layout is read as it stands and never rebuilt from here, so no
# flow stage can start from these targets. Without it they stop with exit 2.
HANDOFF_SETTINGS := SS $(HANDOFF_LIBS)
HANDOFF_SETTINGS += $(GRADE_SETTINGS)

$(eval $(call stamp,handoff,$(HANDOFF_SETTINGS),$(HANDOFF_INPUTS),handoff-final))

handoff-final:
	@test -f $(HANDOFF_FINAL)/txps.gds -a -f $(HANDOFF_FINAL)/txps.spef || \
	    { echo "$(HANDOFF_FINAL) holds no final layout, run make$(if $(GRADE_SETTINGS), GRADE=$(GRADE)) final first"; exit 2; }

# Each mode is written from a session of its own on the final netlist at SS.
# The mode SDC's port budgets resolve there to a register clock pin, which
# the written file names.
define handoff_mode
$(HANDOFF_DIR)/txps_$(1).sdc: $(STAMPS)/handoff.sha
	mkdir -p $$(@D)
	HANDOFF_LIBS='$(HANDOFF_LIBS)' HANDOFF_NETLIST=$(HANDOFF_FINAL)/txps.v HANDOFF_SPEF=$(HANDOFF_FINAL)/txps.spef \
	HANDOFF_MODE_SDC=constraints/txps_$(1).sdc HANDOFF_SDC=$$@ SUMMARY_OUT=$(HANDOFF_DIR)/txps_$(1)_written.txt \
	$(HANDOFF_PIN) sta -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/txps_$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/txps_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/txps_$(mode).sdc)

HANDOFF_CHECK = $(HANDOFF_PIN) python3 scripts/check_handoff_sdc.py --libs '$(HANDOFF_LIBS)' \
                --netlist $(HANDOFF_FINAL)/txps.v --spef $(HANDOFF_FINAL)/txps.spef --threads $(HANDOFF_THREADS)

# Each file must also carry the clocks and port budgets of the level's limits,
# which catches a grade written at the period of the other.
check-handoff-sdc: handoff-sdc
	$(HANDOFF_CHECK) --work $(HANDOFF_DIR)/check --limits $(LEVEL_LIMITS) \
	    $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(HANDOFF_DIR)/txps_$(mode).sdc $(HANDOFF_DIR)/txps_$(mode)_written.txt)

# The written func SDC twice spoiled: without the setup budget of
# sync_in_frame, and without the case analysis on scan_en. Each must fail,
# and so must the genuine file against limits whose clk period is 0.5 ns.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

check-handoff-sdc-bad: $(HANDOFF_DIR)/txps_func.sdc
	mkdir -p $(HANDOFF_BAD)
	grep -v '^set_input_delay .* -max .*\[get_ports {sync_in_frame}\]$$' $< > $(HANDOFF_BAD)/txps_func_budget.sdc
	grep -v '^set_case_analysis 0 \[get_ports {scan_en}\]$$' $< > $(HANDOFF_BAD)/txps_func_case.sdc
	for spoiled in budget case; do \
	  test $$(( $$(wc -l < $<) - $$(wc -l < $(HANDOFF_BAD)/txps_func_$$spoiled.sdc) )) -eq 1 || exit 2; \
	done
	$(call expect_failure,$(HANDOFF_CHECK) --work $(HANDOFF_BAD) \
	    --mode func $(HANDOFF_BAD)/txps_func_budget.sdc $(HANDOFF_DIR)/txps_func_written.txt)
	$(call expect_failure,$(HANDOFF_CHECK) --work $(HANDOFF_BAD) \
	    --mode func $(HANDOFF_BAD)/txps_func_case.sdc $(HANDOFF_DIR)/txps_func_written.txt)
	sed '0,/^period_ns .*/s//period_ns      = 0.5/' $(LEVEL_LIMITS) > $(HANDOFF_BAD)/limits_period.toml
	! cmp -s $(LEVEL_LIMITS) $(HANDOFF_BAD)/limits_period.toml || exit 2
	$(call expect_failure,$(HANDOFF_CHECK) --work $(HANDOFF_BAD) --limits $(HANDOFF_BAD)/limits_period.toml \
	    --mode func $< $(HANDOFF_DIR)/txps_func_written.txt)

# -----------------------------------------------------------------------------
# Abutment of stacked copies
# -----------------------------------------------------------------------------

# The interpreter with the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ABUTMENT_KIT   := --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --deck $(PLATFORM_DIR)/drc/asap7.lydrc
ABUTMENT_CHECK := $(HANDOFF_PIN) $(KLAYOUT_PYTHON) scripts/check_abutment.py $(ABUTMENT_KIT)

check-abutment: handoff-final
	$(ABUTMENT_CHECK) --gds $(HANDOFF_FINAL)/txps.gds

# The final GDS with sync_in_time[3] one M5 track east, so that it no longer
# meets sync_out_time[3] of the copy below.
check-abutment-bad: handoff-final
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PIN) $(KLAYOUT_PYTHON) scripts/move_pin.py --pin 'sync_in_time[3]' --tracks 1 \
	    --gds $(HANDOFF_FINAL)/txps.gds --out $(HANDOFF_BAD)/txps_pin_moved.gds \
	    --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef || exit 2
	$(call expect_failure,$(ABUTMENT_CHECK) --gds $(HANDOFF_BAD)/txps_pin_moved.gds)

# -----------------------------------------------------------------------------
# Sync bus between neighbours
# -----------------------------------------------------------------------------

# From the Liberty views that make views writes, with the period and sync
# budgets of the level's limits. Setup is judged at SS and hold at FF, and
# the other corners' hold margins are printed where their views exist. The
# views carry no derates, so the top's cell derates are applied here.
SYNC_DERATE     = $(shell sed -n 's/^set_timing_derate -$(1) *\([0-9.]*\) -cell_delay$$/\1/p' \
                          constraints/txps_environment.sdc)
SYNC_HOLD_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(if $(wildcard $(VIEWS_DIR)/txps_$(corner).lib),\
                      --view $(corner) $(VIEWS_DIR)/txps_$(corner).lib))
SYNC_CHECK      = python3 scripts/sync_hold.py --limits $(LEVEL_LIMITS) --insertion $(VIEWS_DIR)/insertion.txt \
                  --early-derate $(call SYNC_DERATE,early) --late-derate $(call SYNC_DERATE,late)

sync-hold:
	@for view in txps_SS.lib txps_FF.lib insertion.txt; do test -f $(VIEWS_DIR)/$$view || \
	    { echo "$(VIEWS_DIR)/$$view is missing, run make views first"; exit 2; }; done
	$(SYNC_CHECK) $(SYNC_HOLD_VIEWS)

# The SS view with the late clock-to-output of sync_out_frame one period
# longer must fail.
sync-hold-bad:
	@for view in txps_SS.lib txps_FF.lib insertion.txt; do test -f $(VIEWS_DIR)/$$view || \
	    { echo "$(VIEWS_DIR)/$$view is missing, run make views first"; exit 2; }; done
	mkdir -p $(HANDOFF_BAD)
	awk '/^ *pin\("/ { pin = /pin\("sync_out_frame"\)/ } pin && /timing\(\)/ { early = 0 } \
	     pin && /sdf_cond/ { early = 1 } pin && /cell_(rise|fall)\(/ { table = !early } table && /}/ { table = 0 } \
	     table && /"/ { rest = $$0; $$0 = ""; \
	         while (match(rest, /-?[0-9.]+/)) { \
	             $$0 = $$0 substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + $(CLK_PERIOD_PS)); \
	             rest = substr(rest, RSTART + RLENGTH) } \
	         $$0 = $$0 rest } { print }' $(VIEWS_DIR)/txps_SS.lib > $(HANDOFF_BAD)/txps_SS_late.lib
	! cmp -s $(VIEWS_DIR)/txps_SS.lib $(HANDOFF_BAD)/txps_SS_late.lib || exit 2
	$(call expect_failure,$(SYNC_CHECK) --view SS $(HANDOFF_BAD)/txps_SS_late.lib --view FF $(VIEWS_DIR)/txps_FF.lib)
