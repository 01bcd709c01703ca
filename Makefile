# =============================================================================
# Makefile: txps from RTL to GDS
# =============================================================================

include tools/flow.mk

# Filter span, as the RTL sets it
TAPS    := $(shell sed -n 's/.*parameter int TAPS *= *\([0-9]*\).*/\1/p' rtl/txps.sv)
THREADS ?= 8
CPUS    ?= 0-7

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_NEW      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/txps_1200.json"))["files"]))')

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# GRADE=1000 is the level txps at 1.0 GHz, GRADE=1200 the level txps_1200,
# the same RTL with the sample clock at 833 ps and the sync bus budgets at
# half of it. Both are built from the RTL of rtl/ in one pass, each in a
# folder of its own. The grade's period and budgets reach the constraint
# files through the environment.
GRADE ?= 1000
ifeq ($(GRADE),1200)
LEVEL          := txps_1200
FLOW_CONFIG    := flow/config_1200.mk
FLOW_SDC       := constraints/txps_flow_1200.sdc
GRADE_SETTINGS := TXPS_CLK_PERIOD_PS=833 TXPS_SYNC_BUDGET_PS=416
GRADE_FLOORPLAN_HOOKS := flow/footprint_1200.tcl
GRADE_PLACE_HOOKS := flow/spares.tcl flow/eco_spares.tcl
GRADE_CTS_HOOKS   := flow/clock_prepare_1200.tcl flow/clock_gated_memories.tcl flow/clock_repair_1200.tcl \
                     flow/clock_early.tcl flow/eco_clock.tcl flow/scan_restitch.tcl
# At the release's settings the grade's floorplan filled 46.67% of the
# core (run 63). Synthesis aims at the layout's own late derate, and for
# area under the same constraints, which with the floorplan's repair left
# out (flow/config_1200.mk) starts at 46.44% (run 66).
SYNTH_DERATE      ?= 1.05
SYNTH_GOAL        := area
export TXPS_CLK_PERIOD_PS  := 833
export TXPS_SYNC_BUDGET_PS := 416
else ifeq ($(GRADE),1000)
unexport TXPS_CLK_PERIOD_PS TXPS_SYNC_BUDGET_PS
LEVEL          := txps
FLOW_CONFIG    := flow/config_1000.mk
FLOW_CONFIG_BASE := flow/config_1200.mk
FLOW_SDC       := constraints/txps_flow_1000.sdc
GRADE_SETTINGS :=
GRADE_FLOORPLAN_HOOKS := flow/footprint_1200.tcl
GRADE_PLACE_HOOKS := flow/spares.tcl flow/eco_spares.tcl
GRADE_CTS_HOOKS   := flow/clock_prepare_1200.tcl flow/clock_gated_memories.tcl flow/clock_repair_1000.tcl
SYNTH_DERATE      ?= 1.05
SYNTH_GOAL        := area
# Setup repair after routing aims 10 ps past each requirement, half the
# grade's margin (flow/grade.mk)
REPAIR_MARGIN     ?= 10
else
$(error GRADE is 1000 or 1200)
endif
BUILD          ?= build/$(LEVEL)
FLOW_CONFIGS   := $(sort flow/config.mk $(FLOW_CONFIG) $(FLOW_CONFIG_BASE))
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LEVEL_LIMITS   := signoff/$(LEVEL).limits.toml
CLK_PERIOD_PS  := $(if $(filter 1200,$(GRADE)),833,1000)

# Releases 1.0 to 1.2 of the 1.0 GHz level, built from older RTL through
# a functional and a metal-only ECO, are rebuilt from a checkout of commit
# 88e6797 (make start, make eco-final, make final there).
RTL          := $(RTL_NEW)
CONSTRAINTS  := $(wildcard constraints/*.sdc)
PIN          := taskset -c $(CPUS)

.PHONY: all synth counts floorplan place cts route final groute report-classes check-floorplan check-floorplan-bad early equivalence picture figure figure-grade signoff-function ci-grade check-release check-release-bad signoff signoff-release level-checks signoff-level record ci versions clean FORCE
all: final

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage reruns when the content of its inputs or settings changes, not
# their dates. Each stamp is rewritten only when its hash differs, and a
# stage depends on its stamp alone, with earlier stages as order-only
# prerequisites.
STAMPS := $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sha: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ echo '$(2)'; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR      := $(BUILD)/synth
SYNTH_VT       := LVT RVT SLVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* *_ASAP7_75t_R
SYNTH_EFFORT   ?= medium
SYNTH_DERATE   ?= 1.10
SYNTH_SETTINGS := $(strip TAPS=$(TAPS) VT=$(SYNTH_VT) DONT_USE=$(SYNTH_DONT_USE) EFFORT=$(SYNTH_EFFORT) \
                  DERATE=$(SYNTH_DERATE) $(if $(SYNTH_GOAL),GOAL=$(SYNTH_GOAL)) $(GRADE_SETTINGS))

$(eval $(call stamp,synth,$(SYNTH_SETTINGS),$(RTL) $(CONSTRAINTS) tools/synth.tcl))

synth: $(SYNTH_DIR)/txps.v

# $(call synthesize,OUTPUT FOLDER,RTL FILES)
define synthesize
	rm -rf $(1) && mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(1) NUM_CORES=$(THREADS) \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_DERATE) \
	$(if $(SYNTH_GOAL),SYNTH_GOAL=$(SYNTH_GOAL)) \
	MACROS='fakeram_256x64 fakeregfile_32x46' DESIGN_TOP=txps TAPS=$(TAPS) RTL_FILES='$(2)' \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEFS='$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)' \
	SYNTH_SDC=$(FLOW_SDC) \
	$(PIN) $(SYNTH_CMD) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/counts.txt
endef

$(SYNTH_DIR)/txps.v: $(STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(RTL))

counts: $(SYNTH_DIR)/txps.v
	@cat $(SYNTH_DIR)/counts.txt

# -----------------------------------------------------------------------------
# Layout flow
# -----------------------------------------------------------------------------

# Repair may not add SLVT cells to the 1.0 GHz grade, so the share that
# synthesis chose is the most its layout can have. The 1.2 GHz grade lets
# repair take SLVT where a path misses its margin (run record 18). RVT is
# barred in synthesis and layout alike, because the timing-driven placer
# otherwise trades LVT adders on the critical stage for RVT ones (run 10).
# The RTL clock gates stay RVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* $(if $(filter 1200,$(GRADE)),,*_ASAP7_75t_SL) *_ASAP7_75t_R
FLOW_SETTINGS := $(strip $(FLOW_DONT_USE) $(GRADE_SETTINGS))
FLOW_WORK     := $(CURDIR)/$(BUILD)/orfs
RESULTS       := $(FLOW_WORK)/results/asap7/txps/base
REPORTS       := $(FLOW_WORK)/reports/asap7/txps/base
# FLOW_SCRATCH=drop empties the results folder of databases, layouts,
# DEF and parasitics once a stage has copied out what it keeps, since each
# stage copies its inputs in again. CI sets it.
# drop_files does the same for other intermediate files that no later step
# reads.
FLOW_SCRATCH  ?= keep
drop_files     = $(if $(filter drop,$(FLOW_SCRATCH)),rm -f $(1),@true)
drop_scratch   = $(call drop_files,$(addprefix $(1)/,*.odb *.gds *.def *.spef route.guide))
FLOW          := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                 NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/txps.v \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_TOOL_VARS)

# Writes a stage database as DEF, and as a netlist where a third word names one.
define export_stage
	STAGE_ODB=$(1) STAGE_DEF=$(2) $(if $(3),STAGE_NETLIST=$(3)) $(PNR_CMD) flow/export.tcl > $(2).log 2>&1
endef

# Times a placed database with one SDC of the results folder.
define report_place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_$(2) \
	    REPORT_SDC=$(1) REPORT_OUT=$(CURDIR)/$(PLACE_DIR)/timing_$(2) > $(PLACE_DIR)/report_$(2).log 2>&1
endef

FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_HOOKS := $(FLOW_CONFIGS) $(GRADE_FLOORPLAN_HOOKS) flow/outline.tcl flow/routing.tcl flow/pins.tcl flow/scan_rules.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/grid_straps.tcl flow/grid_check.tcl

$(eval $(call stamp,floorplan,$(FLOW_SETTINGS),$(SYNTH_DIR)/txps.v $(CONSTRAINTS) $(FLOORPLAN_HOOKS),$(SYNTH_DIR)/txps.v))

floorplan: $(FLOORPLAN_DIR)/txps.def

$(FLOORPLAN_DIR)/txps.def: $(STAMPS)/floorplan.sha
	rm -rf $(FLOW_WORK) $(FLOORPLAN_DIR) && mkdir -p $(RESULTS) $(FLOORPLAN_DIR)
	cp $(SYNTH_DIR)/txps.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan > $(FLOORPLAN_DIR)/flow.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/flow.log; exit 1; }
	cp $(RESULTS)/2_1_floorplan.odb $(FLOORPLAN_DIR)/swapped.odb
	cp $(RESULTS)/2_floorplan.odb $(FLOORPLAN_DIR)/txps.odb
	$(call export_stage,$(RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_DIR)/swapped.def)
	$(call export_stage,$(RESULTS)/2_floorplan.odb,$@)
	$(call drop_scratch,$(RESULTS))

PLACE_DIR   := $(BUILD)/place
PLACE_HOOKS := $(FLOW_CONFIGS) $(GRADE_PLACE_HOOKS) flow/scan_rules.tcl flow/scan_stitch.tcl flow/report_place.tcl

$(eval $(call stamp,place,$(FLOW_SETTINGS),$(FLOORPLAN_DIR)/txps.odb $(CONSTRAINTS) $(PLACE_HOOKS),$(FLOORPLAN_DIR)/txps.def))

place: $(PLACE_DIR)/txps.def

$(PLACE_DIR)/txps.def: $(STAMPS)/place.sha
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	rm -f $(RESULTS)/3_*
	cp $(FLOORPLAN_DIR)/txps.odb $(RESULTS)/2_floorplan.odb
	$(FLOW) do-place > $(PLACE_DIR)/flow.log 2>&1 || { tail -20 $(PLACE_DIR)/flow.log; exit 1; }
	cp $(RESULTS)/3_3_place_gp.odb $(PLACE_DIR)/global.odb
	cp $(RESULTS)/3_place.odb $(PLACE_DIR)/txps.odb
	cp $(RESULTS)/scan_chains.txt $(PLACE_DIR)/
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(call report_place,3_place.sdc,flow)
	$(call report_place,txps_func.sdc,func)
	$(call export_stage,$(RESULTS)/3_3_place_gp.odb,$(PLACE_DIR)/global.def)
	$(call export_stage,$(RESULTS)/3_place.odb,$@,$(PLACE_DIR)/txps.v)
	$(call drop_scratch,$(RESULTS))
	@head -4 $(PLACE_DIR)/timing_flow.txt $(PLACE_DIR)/timing_func.txt

# Times a stage database with one SDC of the results folder, from placement
# estimates, global routes or a SPEF file.
define report_stage
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$(notdir $(4)) \
	    REPORT_ODB=$(1) REPORT_SDC=$(2) REPORT_PARASITICS=$(3) REPORT_OUT=$(CURDIR)/$(4) > $(4).log 2>&1
endef

CTS_DIR   := $(BUILD)/cts
CTS_HOOKS := $(FLOW_CONFIGS) $(GRADE_CTS_HOOKS) flow/clock_prepare.tcl flow/clock_repair.tcl flow/report_timing.tcl

$(eval $(call stamp,cts,$(FLOW_SETTINGS),$(PLACE_DIR)/txps.odb $(CONSTRAINTS) $(CTS_HOOKS),$(PLACE_DIR)/txps.def))

cts: $(CTS_DIR)/txps.def

# The placed SDC is the floorplan's, which the results folder still holds
# when the floorplan ran again and placement did not.
$(CTS_DIR)/txps.def: $(STAMPS)/cts.sha
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(PLACE_DIR)/txps.odb $(RESULTS)/3_place.odb
	cp $(PLACE_DIR)/scan_chains.txt $(RESULTS)/scan_chains.txt
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc
	$(FLOW) do-cts > $(CTS_DIR)/flow.log 2>&1 || { tail -20 $(CTS_DIR)/flow.log; exit 1; }
	cp $(RESULTS)/4_cts.odb $(CTS_DIR)/txps.odb
	cp $(RESULTS)/scan_chains.txt $(CTS_DIR)/scan_chains.txt
	cp $(RESULTS)/4_cts.sdc $(CTS_DIR)/txps.sdc
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(call report_stage,4_cts.odb,4_cts.sdc,placement,$(CTS_DIR)/timing_flow)
	$(call report_stage,4_cts.odb,txps_func.sdc,placement,$(CTS_DIR)/timing_func)
	$(call export_stage,$(RESULTS)/4_cts.odb,$@)
	$(call drop_scratch,$(RESULTS))
	@cat $(CTS_DIR)/timing_flow.txt $(CTS_DIR)/timing_func.txt

ROUTE_DIR   := $(BUILD)/route
ROUTE_HOOKS := $(FLOW_CONFIGS) flow/routing.tcl flow/report_timing.tcl

$(eval $(call stamp,route,$(FLOW_SETTINGS),$(CTS_DIR)/txps.odb $(CTS_DIR)/txps.sdc $(CONSTRAINTS) $(ROUTE_HOOKS),$(CTS_DIR)/txps.def))

route: $(ROUTE_DIR)/txps.def

# Global routing is saved and timed on its own, since settings are judged
# there before the detailed route.
$(ROUTE_DIR)/txps.def: $(STAMPS)/route.sha
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(CTS_DIR)/txps.odb $(RESULTS)/4_cts.odb
	cp $(CTS_DIR)/txps.sdc $(RESULTS)/4_cts.sdc
	$(FLOW) do-5_1_grt > $(ROUTE_DIR)/global.log 2>&1 || { tail -20 $(ROUTE_DIR)/global.log; exit 1; }
	cp $(RESULTS)/5_1_grt.odb $(ROUTE_DIR)/global.odb
	cp $(REPORTS)/congestion.rpt $(ROUTE_DIR)/congestion.rpt
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(call report_stage,5_1_grt.odb,5_1_grt.sdc,global_routing,$(ROUTE_DIR)/timing_global)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(ROUTE_DIR)/flow.log 2>&1 || \
	    { tail -20 $(ROUTE_DIR)/flow.log; exit 1; }
	cp $(RESULTS)/5_route.odb $(ROUTE_DIR)/txps.odb
	cp $(RESULTS)/5_route.sdc $(ROUTE_DIR)/txps.sdc
	cp $(REPORTS)/5_route_drc.rpt $(ROUTE_DIR)/drc.rpt
	$(call export_stage,$(RESULTS)/5_1_grt.odb,$(ROUTE_DIR)/global.def)
	$(call export_stage,$(RESULTS)/5_route.odb,$@)
	$(call drop_scratch,$(RESULTS))
	@cat $(ROUTE_DIR)/timing_global.txt

FINAL_DIR   := $(BUILD)/final
FINAL_HOOKS := $(FLOW_CONFIGS) flow/final_rc.tcl flow/report_timing.tcl flow/picture_routed.tcl

# Global routing alone, on which settings are judged before any detailed
# route. It shares the results folder with the route stage.
GROUTE_DIR := $(BUILD)/groute

groute: $(GROUTE_DIR)/txps.odb

$(GROUTE_DIR)/txps.odb: $(STAMPS)/route.sha
	rm -rf $(GROUTE_DIR) && mkdir -p $(GROUTE_DIR)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(CTS_DIR)/txps.odb $(RESULTS)/4_cts.odb
	cp $(CTS_DIR)/txps.sdc $(RESULTS)/4_cts.sdc
	$(FLOW) do-5_1_grt > $(GROUTE_DIR)/global.log 2>&1 || { tail -20 $(GROUTE_DIR)/global.log; exit 1; }
	cp $(REPORTS)/congestion.rpt $(GROUTE_DIR)/congestion.rpt
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(call report_stage,5_1_grt.odb,5_1_grt.sdc,global_routing,$(GROUTE_DIR)/timing_global)
	cp $(RESULTS)/5_1_grt.odb $@
	$(call drop_scratch,$(RESULTS))
	@cat $(GROUTE_DIR)/timing_global.txt

# Slack by path class from the functional constraints: at placement with
# ideal clocks, after the clock tree, at global route, or on the final
# layout's extracted wires (CLASS_STAGE=place, cts, groute or final)
CLASS_STAGE ?= cts
CLASS_DIR   := $(BUILD)/$(CLASS_STAGE)
CLASS_ODB   := $(or $(if $(filter place,$(CLASS_STAGE)),3_place.odb),$(if $(filter groute,$(CLASS_STAGE)),5_1_grt.odb),$(if $(filter final,$(CLASS_STAGE)),6_final.odb),4_cts.odb)
CLASS_RC    := $(or $(if $(filter groute,$(CLASS_STAGE)),global_routing),$(if $(filter final,$(CLASS_STAGE)),$(CURDIR)/$(CLASS_DIR)/txps.spef),placement)
CLASS_TREE  := $(if $(filter place,$(CLASS_STAGE)),0,1)

report-classes:
	cp $(CLASS_DIR)/txps.odb $(RESULTS)/$(CLASS_ODB)
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) \
	    REPORT_ODB=$(CLASS_ODB) REPORT_SDC=txps_func.sdc REPORT_PARASITICS=$(CLASS_RC) REPORT_TREE=$(CLASS_TREE) \
	    REPORT_OUT=$(CURDIR)/$(CLASS_DIR)/classes > $(CLASS_DIR)/classes.log 2>&1 || \
	    { tail -20 $(CLASS_DIR)/classes.log; exit 1; }
	@cat $(CLASS_DIR)/classes.txt

# -----------------------------------------------------------------------------
# Checks and views
# -----------------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/txps.def
	PLATFORM_DIR=$(PLATFORM_DIR) FLOORPLAN_DEF=$(FLOORPLAN_DIR)/swapped.def PLACED_DEF=$(PLACE_DIR)/txps.def \
	SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt FLOW_CONFIG=$(FLOW_CONFIG) ROUTING_TCL=flow/routing.tcl \
	python3 scripts/check_floorplan.py

# The check must fail on this small layout with turned macros, pins on the
# wrong edges and no chains.
check-floorplan-bad:
	! PLATFORM_DIR=$(PLATFORM_DIR) FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def \
	  SCAN_CHAINS=tests/cases/floorplan_bad_chains.txt FLOW_CONFIG=flow/config.mk ROUTING_TCL=flow/routing.tcl \
	  python3 scripts/check_floorplan.py

early: $(PLACE_DIR)/txps.def
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/txps.def --out $(BUILD)/early -j $(THREADS)

equivalence: $(PLACE_DIR)/txps.def
	TAPS=$(TAPS) PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES='$(RTL)' $(PIN) $(EQUIV_CMD) \
	    $(SYNTH_DIR) $(PLACE_DIR)/txps.v $(BUILD)/equivalence

picture: $(PLACE_DIR)/placed.png

# The README's small pictures of the routed layouts (ImageMagick)
figure: $(FINAL_DIR)/txps.gds
	convert $(FINAL_DIR)/final.png -resize 800x -colors 16 doc/figures/txps_final.png

figure-grade: $(FINAL_DIR)/txps.gds
	convert $(FINAL_DIR)/final.png -resize 800x -colors 16 doc/figures/txps_1200_final.png

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/txps.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/picture.tcl > $@.log 2>&1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks of the sign-off command on cores of their own, beside the
# flow to the final layout and its own checks. The 1.2 GHz grade runs its
# function checks and its flow through placement on cores of their own too.
# Each target runs even when an earlier one failed.
CI_FUNCTION_CPUS ?= 8-11
CI_GRADE_CPUS    ?= 12-14
CI_TARGETS       := check-floorplan check-floorplan-bad equivalence early final \
                    check-clock-tree check-slvt check-utilization check-scan check-reset checks-bad \
                    check-abutment check-abutment-bad check-metal-gaps check-metal-gaps-bad check-gating \
                    check-gating-bad check-release check-release-bad
CI_GRADE_TARGETS := signoff-function check-floorplan early equivalence chain-periods chain-bad check-gating \
                    check-gating-bad check-power-listed-bad

# CI takes the grade's function checks to the bench only, since its
# coverage and mutants run on the same RTL as the 1.0 GHz level's, and its
# whole sign-off runs them again at its own period.
comma := ,
FUNCTION_CHECKS := $(if $(filter 1200,$(GRADE)),lock$(comma)design$(comma)bench,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)


signoff-function:
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/function -j $(THREADS)

# CI keeps its build folder small, since a CI host's disk can hold only a
# few gigabytes: the results folders of the layout tool keep no databases
# once a stage has copied out its own (FLOW_SCRATCH, above), and the
# simulator's compiled images (1.4 GB for the column) are dropped after
# each target, from the folders of that target's own stream.
CI_CACHES_FLOW  := build/txps/checks build/txps/gating
CI_CACHES_GRADE := build/bench2 build/txps_1200
ci_drop_caches   = for root in $(1); do test -d $$root && find $$root -type d -name cache -prune -exec rm -rf {} +; done; true

# $(call ci_run,TARGETS,LOG,CACHE FOLDERS): each target in turn, counting
# the failures
define ci_run
	passed=0; failed=0; \
	for target in $(1); do \
	  if $(MAKE) --no-print-directory $$target >> $(2) 2>&1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed" >> $(2); fi; \
	  $(call ci_drop_caches,$(3)); \
	done; echo "$$passed passed, $$failed failed" >> $(2); test $$failed -eq 0
endef

ci-grade:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/ci_grade.log
	@$(call ci_run,$(CI_GRADE_TARGETS),$(BUILD)/ci_grade.log,$(CI_CACHES_GRADE))

# Both levels: the final layouts are built side by side, each on cores of
# its own at the thread count and on the cores that made its figures, and
# beside them release 1.2's abstract from its own commit, the reference of
# both levels' LEF. Each level's layout is then compared with its release's
# byte for byte. The sign-off runs under the release bars follow, side
# by side too, each on seven cores of its own (one run took 7.2 GB at most).
# Each level's own checks, views and their checks then run one level after
# the other, since the bench targets share a build folder.
SIGNOFF_1000_CPUS ?= 7-14
SIGNOFF_1200_CPUS ?= 0-7
RELEASE_1000_CPUS ?= 8-14
RELEASE_1200_CPUS ?= 0-6

signoff:
	@mkdir -p build/signoff
	@( $(MAKE) --no-print-directory reference-abstract REFERENCE_CPUS=0-14 > build/signoff/reference.log 2>&1; \
	   echo $$? > build/signoff/reference.status ) & \
	( $(MAKE) --no-print-directory GRADE=1000 final CPUS=$(SIGNOFF_1000_CPUS) THREADS=8 > build/signoff/final_1000.log 2>&1; \
	   echo $$? > build/signoff/final_1000.status ) & \
	( $(MAKE) --no-print-directory GRADE=1200 final CPUS=$(SIGNOFF_1200_CPUS) THREADS=8 > build/signoff/final_1200.log 2>&1; \
	   echo $$? > build/signoff/final_1200.status ) & \
	wait; \
	for grade in 1000 1200; do \
	  tail -8 build/signoff/final_$$grade.log; \
	  test "$$(cat build/signoff/final_$$grade.status)" = 0 || { echo "signoff: final layout of GRADE=$$grade failed"; exit 1; }; \
	done; \
	tail -3 build/signoff/reference.log; \
	test "$$(cat build/signoff/reference.status)" = 0 || { echo "signoff: release 1.2's abstract failed"; exit 1; }
	$(MAKE) --no-print-directory GRADE=1000 check-release check-release-bad
	$(MAKE) --no-print-directory GRADE=1200 check-release check-release-bad
	@( $(MAKE) --no-print-directory GRADE=1000 signoff-release CPUS=$(RELEASE_1000_CPUS) THREADS=7 > build/signoff/release_1000.log 2>&1; \
	   echo $$? > build/signoff/release_1000.status ) & \
	( $(MAKE) --no-print-directory GRADE=1200 signoff-release CPUS=$(RELEASE_1200_CPUS) THREADS=7 > build/signoff/release_1200.log 2>&1; \
	   echo $$? > build/signoff/release_1200.status ) & \
	wait; \
	for grade in 1000 1200; do \
	  grep -E '^(PASS|FAIL|N/A|SIGNOFF)' build/signoff/release_$$grade.log; \
	  test "$$(cat build/signoff/release_$$grade.status)" = 0 || { echo "signoff: sign-off of GRADE=$$grade failed"; exit 1; }; \
	done
	$(MAKE) --no-print-directory GRADE=1000 level-checks
	$(MAKE) --no-print-directory GRADE=1200 level-checks

# One level's sign-off on its final layout as it stands, then its own checks
# with their bad cases: for both levels the LEF comparison with release
# 1.2's abstract, the gating check and the power probe at bulk delay 64, the
# power that a chip budgets for a copy, which for the grade may not exceed
# the figure listed for it.
LEVEL_CHECKS := checks checks-bad views check-liberty check-handoff-sdc check-abutment check-metal-gaps \
                check-metal-gaps-bad sync-hold \
                check-lef-identity check-lef-identity-bad check-gating check-gating-bad power-probe power-groups-bad \
                $(if $(filter 1200,$(GRADE)),check-power-listed check-power-listed-bad chain-periods,chain)

signoff-release:
	$(PIN) signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/$(LEVEL) -j $(THREADS)

level-checks:
	$(MAKE) --no-print-directory $(LEVEL_CHECKS)

signoff-level: signoff-release
	$(MAKE) --no-print-directory level-checks

# Each level's final layout must stay that of its release, byte for byte:
# 1.9 at both levels. The bad case is the list with one hash changed.
RELEASE_HASHES := release/$(LEVEL)_1_9.sha256

check-release:
	$(call grade_hashes_match,$(RELEASE_HASHES))

check-release-bad:
	$(call hashes_bad,$(RELEASE_HASHES),$(BUILD)/checks_release)

# $(call hashes_bad,HASH LIST,WORK FOLDER): the list with its first hash
# changed must fail; a listed file that is missing stops it with exit 2.
grade_hashes_match = grep -v '^\#' $(1) | sha256sum --check --strict -

define hashes_bad
	@mkdir -p $(2)
	for file in $$(grep -v '^#' $(1) | awk '{ print $$2 }'); do test -f $$file || exit 2; done
	awk '!done && /^[0-9a-f]/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' \
	    $(1) > $(2)/hashes_bad.sha256
	! cmp -s $(1) $(2)/hashes_bad.sha256 || exit 2
	$(call expect_failure,$(call grade_hashes_match,$(2)/hashes_bad.sha256))
endef

# A release run compares its figures with runs/signoff.csv, which a whole
# run of its own writes after a change that moves them.
record: final
	$(PIN) signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/record_$(LEVEL) -j $(THREADS)

ci: export FLOW_SCRATCH = drop
ci:
	@mkdir -p $(BUILD) build/txps_1200
	@echo "ci: disk at the start"; df -h . | tail -1
	@( $(MAKE) --no-print-directory signoff-function CPUS=$(CI_FUNCTION_CPUS) THREADS=4 > $(BUILD)/ci_function.log 2>&1; \
	   echo $$? > $(BUILD)/ci_function.status ) & \
	( $(MAKE) --no-print-directory ci-grade GRADE=1200 CPUS=$(CI_GRADE_CPUS) BENCH_CPUS=$(CI_GRADE_CPUS) GATING_CPUS=$(CI_GRADE_CPUS) \
	    > build/txps_1200/ci_grade.out 2>&1; \
	   echo $$? > build/txps_1200/ci_grade.status ) & \
	passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target GATING_CPUS=$(CPUS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	  $(call ci_drop_caches,$(CI_CACHES_FLOW)); \
	done; \
	wait; cat $(BUILD)/ci_function.log; \
	if [ "$$(cat $(BUILD)/ci_function.status)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: signoff-function failed"; fi; \
	echo "ci: 1.2 GHz grade"; cat build/txps_1200/ci_grade.out build/txps_1200/ci_grade.log; \
	if [ "$$(cat build/txps_1200/ci_grade.status)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: ci-grade failed"; fi; \
	echo "ci: disk at the end, build folder $$(du -sh build/ | cut -f1)"; df -h . | tail -1; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Own checks and bench targets
# -----------------------------------------------------------------------------

include flow/grade.mk
include scripts/checks.mk
include tb/bench.mk
include tb/gating.mk
include scripts/power.mk
include flow/views.mk
include flow/handoff.mk
