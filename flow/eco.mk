# =============================================================================
# eco.mk: release 1.1 as a functional ECO on the release 1.0 layout
# =============================================================================

# The release 1.1 RTL is synthesized with the release's settings, compared
# with the release's netlist register by register, and the changed cones are
# patched into the release's routed database. The flow's finishing step then
# writes the release 1.1 layout, the start of the release 1.2 ECO.
ECO_DIR       := $(BUILD)/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_WORK      := $(CURDIR)/$(ECO_DIR)/orfs
ECO_RESULTS   := $(ECO_WORK)/results/asap7/txps/base
ECO_PATTERNS  ?= 4096
ECO_FLOW      := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) \
                 NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYNTH_DIR)/txps.v \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_TOOL_VARS)

.PHONY: eco-synth eco-patch eco-route eco-final frozen-list

# -----------------------------------------------------------------------------
# New netlist and patch
# -----------------------------------------------------------------------------

$(eval $(call stamp,eco_synth,$(SYNTH_SETTINGS),$(RTL_1_1) $(CONSTRAINTS) tools/synth.tcl,start-rtl))

eco-synth: $(ECO_SYNTH_DIR)/txps.v

$(ECO_SYNTH_DIR)/txps.v: $(STAMPS)/eco_synth.sha
	$(call synthesize,$(ECO_SYNTH_DIR),$(RTL_1_1))

ECO_PATCH_INPUTS := $(SYNTH_DIR)/txps.v $(ECO_SYNTH_DIR)/txps.v scripts/eco_cones.py scripts/netlist.py

$(eval $(call stamp,eco_patch,$(ECO_PATTERNS),$(ECO_PATCH_INPUTS),$(SYNTH_DIR)/txps.v $(ECO_SYNTH_DIR)/txps.v))

eco-patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PATCH_DIR)/patch.tcl: $(STAMPS)/eco_patch.sha
	rm -rf $(ECO_PATCH_DIR) && mkdir -p $(ECO_PATCH_DIR)
	$(PIN) python3 scripts/eco_cones.py --platform $(PLATFORM_DIR) --old $(SYNTH_DIR)/txps.v \
	    --new $(ECO_SYNTH_DIR)/txps.v --patterns $(ECO_PATTERNS) --out $(ECO_PATCH_DIR)/patch.json \
	    --tcl $@ --report $(ECO_PATCH_DIR)/report.txt > $(ECO_PATCH_DIR)/patch.log 2>&1 || \
	    { tail -20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	@head -7 $(ECO_PATCH_DIR)/report.txt

# -----------------------------------------------------------------------------
# Patched layout
# -----------------------------------------------------------------------------

ECO_HOOKS := flow/config.mk flow/eco.tcl flow/eco_spares.tcl flow/eco_clock.tcl flow/scan_rules.tcl \
             flow/routing.tcl

$(eval $(call stamp,eco_route,$(FLOW_DONT_USE),$(START_DIR)/txps.odb $(START_DIR)/txps.sdc \
    $(START_DIR)/scan_chains.txt $(ECO_PATCH_DIR)/patch.tcl $(ECO_HOOKS),$(START_DIR)/txps.gds $(ECO_PATCH_DIR)/patch.tcl))

eco-route: $(ECO_ROUTE_DIR)/txps.odb

$(ECO_ROUTE_DIR)/txps.odb: $(STAMPS)/eco_route.sha
	rm -rf $(ECO_WORK) $(ECO_ROUTE_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_ROUTE_DIR)
	cp $(START_DIR)/txps.odb $(ECO_RESULTS)/eco_start.odb
	cp $(START_DIR)/txps.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_PATCH=$(CURDIR)/$(ECO_PATCH_DIR)/patch.tcl ECO_CHAINS=$(CURDIR)/$(START_DIR)/scan_chains.txt \
	    ECO_OUT=$(CURDIR)/$(ECO_ROUTE_DIR) > $(ECO_ROUTE_DIR)/eco.log 2>&1 || \
	    { tail -20 $(ECO_ROUTE_DIR)/eco.log; exit 1; }
	cp $(ECO_RESULTS)/5_route.odb $@
	grep -E 'FLW-09(69|75|76)' $(ECO_ROUTE_DIR)/eco.log
	$(call drop_scratch,$(ECO_RESULTS))
	$(call drop_files,$(ECO_ROUTE_DIR)/patch.spef)

# -----------------------------------------------------------------------------
# Release 1.1 layout
# -----------------------------------------------------------------------------

$(eval $(call stamp,eco_final,$(FLOW_DONT_USE),$(ECO_ROUTE_DIR)/txps.odb $(START_DIR)/txps.sdc $(CONSTRAINTS) \
    $(FINAL_HOOKS) release/frozen_1_1.toml,$(ECO_ROUTE_DIR)/txps.odb))

eco-final: $(ECO_FINAL_DIR)/txps.gds

# Times a database of the ECO's results folder, as report_stage does for
# the flow's.
define eco_report
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$(notdir $(4)) \
	    REPORT_ODB=$(1) REPORT_SDC=$(2) REPORT_PARASITICS=$(3) REPORT_OUT=$(CURDIR)/$(4) > $(4).log 2>&1
endef

# Its removed cells must be those of the release's record of the frozen check.
$(ECO_FINAL_DIR)/txps.gds: $(STAMPS)/eco_final.sha
	rm -rf $(ECO_FINAL_DIR) && mkdir -p $(ECO_FINAL_DIR)
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_ROUTE_DIR)/txps.odb $(ECO_RESULTS)/5_route.odb
	cp $(START_DIR)/txps.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-finish > $(ECO_FINAL_DIR)/flow.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/flow.log; exit 1; }
	$(ECO_FLOW) do-gds > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	for kind in odb def v spef sdc; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL_DIR)/txps.$$kind; done
	cp $(ECO_ROUTE_DIR)/scan_chains.txt $(ECO_ROUTE_DIR)/changes.txt $(ECO_FINAL_DIR)/
	cp constraints/txps_func.sdc $(ECO_RESULTS)/txps_func.sdc
	$(call eco_report,6_final.odb,6_final.sdc,$(ECO_RESULTS)/6_final.spef,$(ECO_FINAL_DIR)/timing_flow)
	$(call eco_report,6_final.odb,txps_func.sdc,$(ECO_RESULTS)/6_final.spef,$(ECO_FINAL_DIR)/timing_func)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_FINAL_DIR)/txps.def PICTURE_PNG=$(ECO_FINAL_DIR)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl > $(ECO_FINAL_DIR)/final.png.log 2>&1
	python3 scripts/frozen_list.py $(ECO_FINAL_DIR)/changes.txt --check release/frozen_1_1.toml
	cp $(ECO_RESULTS)/6_final.gds $@
	$(call drop_scratch,$(ECO_RESULTS))
	@cat $(ECO_FINAL_DIR)/timing_flow.txt $(ECO_FINAL_DIR)/timing_func.txt

# The release 1.1 sign-off comparison's exceptions name the removed cells,
# which only the layout knows: after a change to the patch, write the list
# again and commit it.
frozen-list:
	python3 scripts/frozen_list.py $(ECO_ROUTE_DIR)/changes.txt --write release/frozen_1_1.toml
