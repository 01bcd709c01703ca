# =============================================================================
# Makefile: txps from RTL to GDS
# =============================================================================

include tools/flow.mk

# Filter span, as the RTL sets it
TAPS    := $(shell sed -n 's/.*parameter int TAPS *= *\([0-9]*\).*/\1/p' rtl/txps.sv)
THREADS ?= 8
CPUS    ?= 0-7

BUILD        := build/txps
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS  := $(wildcard constraints/*.sdc)
PIN          := taskset -c $(CPUS)

.PHONY: all synth counts floorplan place cts route final check-floorplan check-floorplan-bad early equivalence picture figure signoff-function signoff record ci versions clean FORCE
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
SYNTH_SETTINGS := TAPS=$(TAPS) VT=$(SYNTH_VT) DONT_USE=$(SYNTH_DONT_USE) EFFORT=$(SYNTH_EFFORT) DERATE=$(SYNTH_DERATE)

$(eval $(call stamp,synth,$(SYNTH_SETTINGS),$(RTL) $(CONSTRAINTS) tools/synth.tcl))

synth: $(SYNTH_DIR)/txps.v

$(SYNTH_DIR)/txps.v: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(THREADS) \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_DERATE) \
	MACROS='fakeram_256x64 fakeregfile_32x46' DESIGN_TOP=txps TAPS=$(TAPS) RTL_FILES='$(RTL)' \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEFS='$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)' \
	SYNTH_SDC=constraints/txps_flow.sdc \
	$(PIN) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt

counts: $(SYNTH_DIR)/txps.v
	@cat $(SYNTH_DIR)/counts.txt

# -----------------------------------------------------------------------------
# Layout flow
# -----------------------------------------------------------------------------

# Repair may not add SLVT cells, so the share that synthesis chose is the
# most the layout can have. RVT is barred in synthesis and layout alike,
# because the timing-driven placer otherwise trades LVT adders on the
# critical stage for RVT ones (run 10). The RTL clock gates stay RVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_SL *_ASAP7_75t_R
FLOW_WORK     := $(CURDIR)/$(BUILD)/orfs
RESULTS       := $(FLOW_WORK)/results/asap7/txps/base
REPORTS       := $(FLOW_WORK)/reports/asap7/txps/base
FLOW          := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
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
FLOORPLAN_HOOKS := flow/config.mk flow/outline.tcl flow/routing.tcl flow/pins.tcl flow/scan_rules.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/grid_straps.tcl flow/grid_check.tcl

$(eval $(call stamp,floorplan,$(FLOW_DONT_USE),$(SYNTH_DIR)/txps.v $(CONSTRAINTS) $(FLOORPLAN_HOOKS),$(SYNTH_DIR)/txps.v))

floorplan: $(FLOORPLAN_DIR)/txps.def

$(FLOORPLAN_DIR)/txps.def: $(STAMPS)/floorplan.sha
	rm -rf $(FLOW_WORK) $(FLOORPLAN_DIR) && mkdir -p $(RESULTS) $(FLOORPLAN_DIR)
	cp $(SYNTH_DIR)/txps.v $(RESULTS)/1_2_yosys.v
	cp constraints/txps_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan > $(FLOORPLAN_DIR)/flow.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/flow.log; exit 1; }
	cp $(RESULTS)/2_1_floorplan.odb $(FLOORPLAN_DIR)/swapped.odb
	cp $(RESULTS)/2_floorplan.odb $(FLOORPLAN_DIR)/txps.odb
	$(call export_stage,$(RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_DIR)/swapped.def)
	$(call export_stage,$(RESULTS)/2_floorplan.odb,$@)

PLACE_DIR   := $(BUILD)/place
PLACE_HOOKS := flow/config.mk flow/scan_rules.tcl flow/scan_stitch.tcl flow/report_place.tcl

$(eval $(call stamp,place,$(FLOW_DONT_USE),$(FLOORPLAN_DIR)/txps.odb $(CONSTRAINTS) $(PLACE_HOOKS),$(FLOORPLAN_DIR)/txps.def))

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
	@head -4 $(PLACE_DIR)/timing_flow.txt $(PLACE_DIR)/timing_func.txt

# Times a stage database with one SDC of the results folder, from placement
# estimates, global routes or a SPEF file.
define report_stage
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$(notdir $(4)) \
	    REPORT_ODB=$(1) REPORT_SDC=$(2) REPORT_PARASITICS=$(3) REPORT_OUT=$(CURDIR)/$(4) > $(4).log 2>&1
endef

CTS_DIR   := $(BUILD)/cts
CTS_HOOKS := flow/config.mk flow/clock_prepare.tcl flow/clock_repair.tcl flow/report_timing.tcl

$(eval $(call stamp,cts,$(FLOW_DONT_USE),$(PLACE_DIR)/txps.odb $(CONSTRAINTS) $(CTS_HOOKS),$(PLACE_DIR)/txps.def))

cts: $(CTS_DIR)/txps.def

# The placed SDC is the floorplan's, which the results folder still holds
# when the floorplan ran again and placement did not.
$(CTS_DIR)/txps.def: $(STAMPS)/cts.sha
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(PLACE_DIR)/txps.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc
	$(FLOW) do-cts > $(CTS_DIR)/flow.log 2>&1 || { tail -20 $(CTS_DIR)/flow.log; exit 1; }
	cp $(RESULTS)/4_cts.odb $(CTS_DIR)/txps.odb
	cp $(RESULTS)/4_cts.sdc $(CTS_DIR)/txps.sdc
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(call report_stage,4_cts.odb,4_cts.sdc,placement,$(CTS_DIR)/timing_flow)
	$(call report_stage,4_cts.odb,txps_func.sdc,placement,$(CTS_DIR)/timing_func)
	$(call export_stage,$(RESULTS)/4_cts.odb,$@)
	@cat $(CTS_DIR)/timing_flow.txt $(CTS_DIR)/timing_func.txt

ROUTE_DIR   := $(BUILD)/route
ROUTE_HOOKS := flow/config.mk flow/routing.tcl flow/report_timing.tcl

$(eval $(call stamp,route,$(FLOW_DONT_USE),$(CTS_DIR)/txps.odb $(CTS_DIR)/txps.sdc $(CONSTRAINTS) $(ROUTE_HOOKS),$(CTS_DIR)/txps.def))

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
	@cat $(ROUTE_DIR)/timing_global.txt

FINAL_DIR   := $(BUILD)/final
FINAL_HOOKS := flow/config.mk flow/final_rc.tcl flow/report_timing.tcl flow/picture_routed.tcl

$(eval $(call stamp,final,$(FLOW_DONT_USE),$(ROUTE_DIR)/txps.odb $(ROUTE_DIR)/txps.sdc $(CONSTRAINTS) $(FINAL_HOOKS),$(ROUTE_DIR)/txps.def))

final: $(FINAL_DIR)/txps.gds

# The final DEF, GDS and netlist are those that the sign-off configuration
# names.
$(FINAL_DIR)/txps.gds: $(STAMPS)/final.sha
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	rm -f $(RESULTS)/6_*
	cp $(ROUTE_DIR)/txps.odb $(RESULTS)/5_route.odb
	cp $(ROUTE_DIR)/txps.sdc $(RESULTS)/5_route.sdc
	$(FLOW) do-finish > $(FINAL_DIR)/flow.log 2>&1 || { tail -20 $(FINAL_DIR)/flow.log; exit 1; }
	$(FLOW) do-gds > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	cp $(RESULTS)/6_final.odb $(FINAL_DIR)/txps.odb
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/txps.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/txps.v
	cp $(RESULTS)/6_final.spef $(FINAL_DIR)/txps.spef
	cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/txps.sdc
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(call report_stage,6_final.odb,6_final.sdc,$(RESULTS)/6_final.spef,$(FINAL_DIR)/timing_flow)
	$(call report_stage,6_final.odb,txps_func.sdc,$(RESULTS)/6_final.spef,$(FINAL_DIR)/timing_func)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DIR)/txps.def PICTURE_PNG=$(FINAL_DIR)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl > $(FINAL_DIR)/final.png.log 2>&1
	cp $(RESULTS)/6_final.gds $@
	@cat $(FINAL_DIR)/timing_flow.txt $(FINAL_DIR)/timing_func.txt

# -----------------------------------------------------------------------------
# Checks and views
# -----------------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/txps.def
	PLATFORM_DIR=$(PLATFORM_DIR) FLOORPLAN_DEF=$(FLOORPLAN_DIR)/swapped.def PLACED_DEF=$(PLACE_DIR)/txps.def \
	SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt FLOW_CONFIG=flow/config.mk ROUTING_TCL=flow/routing.tcl \
	python3 scripts/check_floorplan.py

# The check must fail on this small layout with turned macros, pins on the
# wrong edges and no chains.
check-floorplan-bad:
	! PLATFORM_DIR=$(PLATFORM_DIR) FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def \
	  SCAN_CHAINS=tests/cases/floorplan_bad_chains.txt FLOW_CONFIG=flow/config.mk ROUTING_TCL=flow/routing.tcl \
	  python3 scripts/check_floorplan.py

early: $(PLACE_DIR)/txps.def
	$(PIN) signoff run signoff/txps.toml --early $(PLACE_DIR)/txps.def --out $(BUILD)/early -j $(THREADS)

equivalence: $(PLACE_DIR)/txps.def
	TAPS=$(TAPS) PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES='$(RTL)' $(PIN) $(EQUIV_CMD) \
	    $(SYNTH_DIR) $(PLACE_DIR)/txps.v $(BUILD)/equivalence

picture: $(PLACE_DIR)/placed.png

# The README's small picture of the routed layout (ImageMagick)
figure: $(FINAL_DIR)/txps.gds
	convert $(FINAL_DIR)/final.png -resize 800x -colors 16 doc/figures/txps_final.png

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/txps.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/picture.tcl > $@.log 2>&1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks of the sign-off command, then the flow to the final
# layout and its own checks. Each target runs even when an earlier one failed.
CI_TARGETS := signoff-function check-floorplan check-floorplan-bad equivalence early final \
              check-clock-tree check-slvt check-utilization check-scan check-reset checks-bad \
              check-abutment check-abutment-bad

signoff-function:
	$(PIN) signoff run signoff/txps.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function -j $(THREADS)

# The whole sign-off on the final layout under the release bars, then the
# project's own checks, the chained copies, the hand-off views with their
# checks and the abutment of stacked copies
signoff: final
	$(PIN) signoff run signoff/txps.toml --release --out build/signoff/txps -j $(THREADS)
	$(MAKE) --no-print-directory checks chain views check-liberty check-handoff-sdc check-abutment sync-hold

# A release run compares its figures with runs/signoff.csv, which a whole
# run of its own writes after a change that moves them.
record: final
	$(PIN) signoff run signoff/txps.toml --record --out build/signoff/record -j $(THREADS)

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Own checks and bench targets
# -----------------------------------------------------------------------------

include scripts/checks.mk
include tb/bench.mk
include flow/views.mk
include flow/handoff.mk
