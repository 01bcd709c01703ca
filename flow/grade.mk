# =============================================================================
# grade.mk: timing repair after routing and final layout of the grade
# =============================================================================

.PHONY: route-repair power-eco layout-eco final

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------

# Setup and hold are repaired from extracted wires, and only the nets of new
# and resized cells are routed again. The flow's hold margin of 20 ps took
# 1,280 hold buffers here and setup down to +0.8 ps (run 62), so hold repair
# keeps the setup margin and aims at 14 ps: the 10 ps that the sign-off must
# read at FF, the 1.3 to 1.8 ps by which the sign-off's own extraction read
# the worst hold paths shorter than the flow, and 2 ps besides (run record
# 20).
REPAIR_DIR         := $(BUILD)/repair
REPAIR_MARGIN      ?= 20
REPAIR_HOLD_MARGIN ?= 14

# SLVT cells return to LVT down to this setup slack. Sign-off read +75 ps at
# SS where the routed database read +45 ps under the flow's constraints
# (run 63), and +44.3 ps where it read +26.3 ps (run 87), so the margin
# keeps both positive.
REPAIR_RECOVER_MARGIN ?= 15
REPAIR_HOOKS  := $(FLOW_CONFIGS) flow/route_repair.tcl flow/repair_common.tcl

$(eval $(call stamp,route_repair,$(FLOW_SETTINGS) $(REPAIR_MARGIN) $(REPAIR_HOLD_MARGIN) $(REPAIR_RECOVER_MARGIN),$(ROUTE_DIR)/txps.odb $(ROUTE_DIR)/txps.sdc \
    $(CONSTRAINTS) $(REPAIR_HOOKS),$(ROUTE_DIR)/txps.def))

route-repair: $(REPAIR_DIR)/txps.odb

$(REPAIR_DIR)/txps.odb: $(STAMPS)/route_repair.sha
	rm -rf $(REPAIR_DIR) && mkdir -p $(REPAIR_DIR)
	rm -f $(RESULTS)/6_*
	cp $(ROUTE_DIR)/txps.odb $(RESULTS)/repair_start.odb
	cp $(ROUTE_DIR)/txps.sdc $(RESULTS)/repair_start.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=route_repair \
	    REPAIR_OUT=$(CURDIR)/$(REPAIR_DIR) REPAIR_SETUP_MARGIN=$(REPAIR_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	    REPAIR_RECOVER_MARGIN=$(REPAIR_RECOVER_MARGIN) > $(REPAIR_DIR)/repair.log 2>&1 || \
	    { tail -20 $(REPAIR_DIR)/repair.log; exit 1; }
	cp $(RESULTS)/5_route.odb $@
	cp $(ROUTE_DIR)/txps.sdc $(REPAIR_DIR)/txps.sdc
	grep -E 'FLW-099[0-3]' $(REPAIR_DIR)/repair.log
	$(call drop_scratch,$(RESULTS))

# -----------------------------------------------------------------------------
# Power ECO (grade)
# -----------------------------------------------------------------------------

# On the grade's repaired layout the registers of size 4 take size 3, and
# logic cells and registers take smaller or LVT cells where the paths
# through them keep the recovery margin (flow/power_eco.tcl). The layout
# ECO below starts from there. At the 1.0 GHz level it starts from the
# repair.
ifeq ($(GRADE),1200)
POWER_ECO_DIR   := $(BUILD)/power_eco
POWER_ECO_HOOKS := $(FLOW_CONFIGS) flow/power_eco.tcl flow/repair_common.tcl
FINAL_FROM      := $(POWER_ECO_DIR)

$(eval $(call stamp,power_eco,$(FLOW_SETTINGS) $(REPAIR_MARGIN) $(REPAIR_HOLD_MARGIN) $(REPAIR_RECOVER_MARGIN),$(REPAIR_DIR)/txps.odb $(REPAIR_DIR)/txps.sdc \
    $(CONSTRAINTS) $(POWER_ECO_HOOKS),$(REPAIR_DIR)/txps.odb))

power-eco: $(POWER_ECO_DIR)/txps.odb

$(POWER_ECO_DIR)/txps.odb: $(STAMPS)/power_eco.sha
	rm -rf $(POWER_ECO_DIR) && mkdir -p $(POWER_ECO_DIR)
	rm -f $(RESULTS)/6_*
	cp $(REPAIR_DIR)/txps.odb $(RESULTS)/power_start.odb
	cp $(REPAIR_DIR)/txps.sdc $(RESULTS)/power_start.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/power_eco.tcl RUN_LOG_NAME_STEM=power_eco \
	    REPAIR_OUT=$(CURDIR)/$(POWER_ECO_DIR) REPAIR_SETUP_MARGIN=$(REPAIR_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	    REPAIR_RECOVER_MARGIN=$(REPAIR_RECOVER_MARGIN) > $(POWER_ECO_DIR)/power_eco.log 2>&1 || { tail -20 $(POWER_ECO_DIR)/power_eco.log; exit 1; }
	cp $(RESULTS)/5_route.odb $@
	cp $(REPAIR_DIR)/txps.sdc $(POWER_ECO_DIR)/txps.sdc
	grep -E 'FLW-09(8[02]|9[0-2])' $(POWER_ECO_DIR)/power_eco.log
	$(call drop_scratch,$(RESULTS))
else
FINAL_FROM      := $(REPAIR_DIR)
endif

# -----------------------------------------------------------------------------
# Layout ECO
# -----------------------------------------------------------------------------

# The last metal rules, mended on the routed database that the final layout
# starts from, at both levels (tools/layout_eco.tcl): the M7 pads of the
# bulk-delay files' M7 to M8 cut arrays within the kit's width, and the M2
# and M3 line ends at the kit's spacing (flow/line_end_rules.lef). No cell
# is added, moved or resized unless hold must be repaired after it.
LAYOUT_ECO_DIR   := $(BUILD)/layout_eco
LAYOUT_ECO_HOOKS := $(FLOW_CONFIGS) tools/layout_eco.tcl flow/line_end_rules.lef flow/repair_common.tcl flow/routing.tcl

$(eval $(call stamp,layout_eco,$(FLOW_SETTINGS) $(REPAIR_MARGIN) $(REPAIR_HOLD_MARGIN),$(FINAL_FROM)/txps.odb $(FINAL_FROM)/txps.sdc \
    $(CONSTRAINTS) $(LAYOUT_ECO_HOOKS),$(FINAL_FROM)/txps.odb))

layout-eco: $(LAYOUT_ECO_DIR)/txps.odb

$(LAYOUT_ECO_DIR)/txps.odb: $(STAMPS)/layout_eco.sha
	rm -rf $(LAYOUT_ECO_DIR) && mkdir -p $(LAYOUT_ECO_DIR)
	rm -f $(RESULTS)/6_*
	cp $(FINAL_FROM)/txps.odb $(RESULTS)/eco_start.odb
	cp $(FINAL_FROM)/txps.sdc $(RESULTS)/eco_start.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tools/layout_eco.tcl RUN_LOG_NAME_STEM=layout_eco \
	    REPAIR_OUT=$(CURDIR)/$(LAYOUT_ECO_DIR) REPAIR_SETUP_MARGIN=$(REPAIR_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	    > $(LAYOUT_ECO_DIR)/layout_eco.log 2>&1 || { tail -20 $(LAYOUT_ECO_DIR)/layout_eco.log; exit 1; }
	cp $(RESULTS)/5_route.odb $@
	cp $(FINAL_FROM)/txps.sdc $(LAYOUT_ECO_DIR)/txps.sdc
	grep -E 'FLW-(086[5-8]|0990)' $(LAYOUT_ECO_DIR)/layout_eco.log
	$(call drop_scratch,$(RESULTS))

# -----------------------------------------------------------------------------
# Final layout
# -----------------------------------------------------------------------------

# The final DEF, GDS, netlist, SPEF and chain list are those that the grade's
# sign-off configuration and the own checks read.
$(eval $(call stamp,final,$(FLOW_SETTINGS),$(LAYOUT_ECO_DIR)/txps.odb $(LAYOUT_ECO_DIR)/txps.sdc $(CONSTRAINTS) \
    $(FINAL_HOOKS),$(LAYOUT_ECO_DIR)/txps.odb))

final: $(FINAL_DIR)/txps.gds

$(FINAL_DIR)/txps.gds: $(STAMPS)/final.sha
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	rm -f $(RESULTS)/6_*
	cp $(LAYOUT_ECO_DIR)/txps.odb $(RESULTS)/5_route.odb
	cp $(LAYOUT_ECO_DIR)/txps.sdc $(RESULTS)/5_route.sdc
	$(FLOW) do-finish > $(FINAL_DIR)/flow.log 2>&1 || { tail -20 $(FINAL_DIR)/flow.log; exit 1; }
	$(FLOW) do-gds > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	for kind in odb def v spef sdc; do cp $(RESULTS)/6_final.$$kind $(FINAL_DIR)/txps.$$kind; done
	cp $(CTS_DIR)/scan_chains.txt $(FINAL_DIR)/
	cp constraints/txps_func.sdc $(RESULTS)/txps_func.sdc
	$(call report_stage,6_final.odb,6_final.sdc,$(RESULTS)/6_final.spef,$(FINAL_DIR)/timing_flow)
	$(call report_stage,6_final.odb,txps_func.sdc,$(RESULTS)/6_final.spef,$(FINAL_DIR)/timing_func)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DIR)/txps.def PICTURE_PNG=$(FINAL_DIR)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl > $(FINAL_DIR)/final.png.log 2>&1
	cp $(RESULTS)/6_final.gds $@
	$(call drop_scratch,$(RESULTS))
	@cat $(FINAL_DIR)/timing_flow.txt $(FINAL_DIR)/timing_func.txt
