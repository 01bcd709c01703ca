# =============================================================================
# metal_eco.mk: release 1.2 as a metal-only ECO on release 1.1
# =============================================================================

# The patch of flow/metal_eco.toml rewires spare cells of the release 1.1
# layout. Only the patched nets are routed, around the rest held as fixed
# wiring, and only on the layers that the plan lets change. The flow's
# finishing step then writes the final layout, which the sign-off
# configuration names.
FIX_DIR       := $(BUILD)/fix
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_ROUTE_DIR := $(FIX_DIR)/route
FIX_WORK      := $(CURDIR)/$(FIX_DIR)/orfs
FIX_RESULTS   := $(FIX_WORK)/results/asap7/txps/base
FIX_LAYERS    := M2-M3
FIX_FLOW      := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FIX_WORK) \
                 NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(FIX_SYNTH_DIR)/txps.v \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_TOOL_VARS)

.PHONY: fix-synth metal-eco metal-eco-bad metal-eco-plan

# -----------------------------------------------------------------------------
# New netlist
# -----------------------------------------------------------------------------

# The reference of the equivalence check: the release 1.2 RTL, synthesized
# with the release's settings. The layout takes none of its cells.
$(eval $(call stamp,fix_synth,$(SYNTH_SETTINGS),$(RTL_1_2) $(CONSTRAINTS) tools/synth.tcl,start-rtl))

fix-synth: $(FIX_SYNTH_DIR)/txps.v

$(FIX_SYNTH_DIR)/txps.v: $(STAMPS)/fix_synth.sha
	$(call synthesize,$(FIX_SYNTH_DIR),$(RTL_1_2))

# -----------------------------------------------------------------------------
# Patched and routed layout
# -----------------------------------------------------------------------------

METAL_INPUTS := $(ECO_FINAL_DIR)/txps.def flow/metal_eco.toml flow/metal_route.tcl tools/metal_check.tcl \
                scripts/metal_eco.py scripts/layout.py

$(eval $(call stamp,metal_eco,$(FIX_LAYERS),$(METAL_INPUTS),$(ECO_FINAL_DIR)/txps.gds))

metal-eco: $(FIX_ROUTE_DIR)/txps.odb

# $(call metal_eco,PLAN,OUTPUT FOLDER)
define metal_eco
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/metal_eco.py patch --platform $(PLATFORM_DIR) --plan $(1) --start $(ECO_FINAL_DIR)/txps.def \
	    --out $(2)/patched.def --changed $(2)/changed.txt --report $(2)/patch.txt > $(2)/patch.log 2>&1 || \
	    { tail -5 $(2)/patch.log; exit 1; }
	python3 scripts/metal_eco.py scratch --platform $(PLATFORM_DIR) --plan $(1) --patched $(2)/patched.def \
	    --changed $(2)/changed.txt --out $(2)/scratch.def --lef $(2)/held.lef --route $(2)/route.txt \
	    > $(2)/scratch.log 2>&1 || { tail -5 $(2)/scratch.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_PATCHED_DEF=$(2)/scratch.def ECO_HELD_LEF=$(2)/held.lef \
	    ECO_CHANGED=$(2)/route.txt ECO_LAYERS=$(FIX_LAYERS) ECO_OUT=$(2) \
	    $(PIN) $(PNR_CMD) flow/metal_route.tcl > $(2)/route.log 2>&1 || { tail -20 $(2)/route.log; exit 1; }
	python3 scripts/metal_eco.py splice --platform $(PLATFORM_DIR) --plan $(1) --start $(ECO_FINAL_DIR)/txps.def \
	    --patched $(2)/patched.def --routed $(2)/routed.def --changed $(2)/changed.txt --route $(2)/route.txt \
	    --out $(2)/txps.def --report $(2)/splice.txt > $(2)/splice.log 2>&1 || { cat $(2)/splice.txt; exit 1; }
endef

$(FIX_ROUTE_DIR)/txps.odb: $(STAMPS)/metal_eco.sha
	$(call metal_eco,flow/metal_eco.toml,$(FIX_ROUTE_DIR))
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FIX_ROUTE_DIR)/txps.def CHECK_DIR=$(FIX_ROUTE_DIR) \
	    $(PIN) $(PNR_CMD) tools/metal_check.tcl > $(FIX_ROUTE_DIR)/check.log 2>&1 || \
	    { tail -20 $(FIX_ROUTE_DIR)/check.log; exit 1; }
	python3 scripts/metal_eco.py check --log $(FIX_ROUTE_DIR)/check.log --changed $(FIX_ROUTE_DIR)/changed.txt \
	    --report $(FIX_ROUTE_DIR)/check.txt
	$(call drop_files,$(addprefix $(FIX_ROUTE_DIR)/,patched.def scratch.def routed.def))
	@cat $(FIX_ROUTE_DIR)/patch.txt $(FIX_ROUTE_DIR)/splice.txt

# The same plan with M3 held must fail, since the cut and the new wire need M3
metal-eco-bad: $(ECO_FINAL_DIR)/txps.gds
	mkdir -p $(FIX_DIR)
	sed 's/^may_change = .*/may_change = ["M1", "V1", "M2", "V2"]/' flow/metal_eco.toml > $(FIX_DIR)/plan_m3_held.toml
	! $(MAKE) --no-print-directory metal-eco-plan PLAN=$(FIX_DIR)/plan_m3_held.toml PLAN_DIR=$(FIX_DIR)/bad
	$(call drop_files,$(FIX_DIR)/bad/*.def)
	@echo "metal-eco-bad: PASS, the plan with M3 held failed"

metal-eco-plan:
	$(call metal_eco,$(PLAN),$(PLAN_DIR))

# -----------------------------------------------------------------------------
# Final layout
# -----------------------------------------------------------------------------

$(eval $(call stamp,final,$(FLOW_DONT_USE),$(FIX_ROUTE_DIR)/txps.odb $(ECO_FINAL_DIR)/txps.sdc $(CONSTRAINTS) \
    $(FINAL_HOOKS),$(FIX_ROUTE_DIR)/txps.odb))

final: $(FINAL_DIR)/txps.gds $(FIX_SYNTH_DIR)/txps.v

# Times a database of the fix's results folder, as report_stage does for the
# flow's.
define fix_report
	$(FIX_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$(notdir $(4)) \
	    REPORT_ODB=$(1) REPORT_SDC=$(2) REPORT_PARASITICS=$(3) REPORT_OUT=$(CURDIR)/$(4) > $(4).log 2>&1
endef

# The final DEF, GDS, netlist and chain list are those that the sign-off
# configuration and the own checks read.
$(FINAL_DIR)/txps.gds: $(STAMPS)/final.sha
	rm -rf $(FINAL_DIR) $(FIX_WORK) && mkdir -p $(FINAL_DIR) $(FIX_RESULTS)
	cp $(FIX_ROUTE_DIR)/txps.odb $(FIX_RESULTS)/5_route.odb
	cp $(ECO_FINAL_DIR)/txps.sdc $(FIX_RESULTS)/5_route.sdc
	$(FIX_FLOW) do-finish > $(FINAL_DIR)/flow.log 2>&1 || { tail -20 $(FINAL_DIR)/flow.log; exit 1; }
	$(FIX_FLOW) do-gds > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	for kind in odb def v spef sdc; do cp $(FIX_RESULTS)/6_final.$$kind $(FINAL_DIR)/txps.$$kind; done
	cp $(ECO_FINAL_DIR)/scan_chains.txt $(FINAL_DIR)/
	cp $(FIX_ROUTE_DIR)/patch.txt $(FIX_ROUTE_DIR)/splice.txt $(FINAL_DIR)/
	cp constraints/txps_func.sdc $(FIX_RESULTS)/txps_func.sdc
	$(call fix_report,6_final.odb,6_final.sdc,$(FIX_RESULTS)/6_final.spef,$(FINAL_DIR)/timing_flow)
	$(call fix_report,6_final.odb,txps_func.sdc,$(FIX_RESULTS)/6_final.spef,$(FINAL_DIR)/timing_func)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DIR)/txps.def PICTURE_PNG=$(FINAL_DIR)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl > $(FINAL_DIR)/final.png.log 2>&1
	cp $(FIX_RESULTS)/6_final.gds $@
	$(call drop_scratch,$(FIX_RESULTS))
	@cat $(FINAL_DIR)/timing_flow.txt $(FINAL_DIR)/timing_func.txt
