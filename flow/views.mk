# =============================================================================
# views.mk: hand-off LEF and Liberty views of txps
# =============================================================================

VIEWS_DIR    := build/views
VIEW_FINAL   := $(BUILD)/final
VIEW_CPUS    ?= 8-13
VIEW_PIN     := taskset -c $(VIEW_CPUS)
VIEW_CORNERS := SS TT FF

# Every Vt of the kit at one corner, in the platform's own editions of each
# file, then the SRAMs' typical views
view_groups = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
view_libs   = $(foreach group,$(view_groups),$(foreach vt,LVT RVT SLVT,\
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

.PHONY: views check-liberty check-liberty-bad

# The views and the flat port timing rerun when the final layout, the
# constraints or the scripts change in content.
VIEW_INPUTS := $(VIEW_FINAL)/txps.odb $(VIEW_FINAL)/txps.v $(VIEW_FINAL)/txps.spef $(CONSTRAINTS) \
               flow/views.tcl scripts/port_timing.tcl

$(eval $(call stamp,views,$(VIEW_CORNERS) $(foreach corner,$(VIEW_CORNERS),$(call view_libs,$(corner))),$(VIEW_INPUTS),$(VIEW_FINAL)/txps.gds))

# -----------------------------------------------------------------------------
# View constraints
# -----------------------------------------------------------------------------

# The views are written without the port drivers, because the timing model
# counts the clock port's driving cell into every arc. They are also written
# without the on-chip variation derates, which the model applies to the port
# checks but not to the clock-to-output arcs. The top's own SDC gives both
# again, and its derates then reach the views' arcs. The derates of the SRAMs'
# typical views stay.
$(VIEWS_DIR)/txps_views.sdc: $(STAMPS)/views.sha
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate.*_delay$$/d' \
	    constraints/txps_environment.sdc > $(@D)/txps_environment.sdc
	sed 's|constraints/txps_environment.sdc|$(@D)/txps_environment.sdc|' constraints/txps_func.sdc > $@

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# One session a corner, because with several corners loaded every view gets
# the slow corner's clock-to-output. The kit's extraction rules have a single
# corner, so every view reads the same SPEF.
define view_corner
$(VIEWS_DIR)/txps_$(1).lib: $(VIEWS_DIR)/txps_views.sdc
	VIEW_CORNER=$(1) VIEW_LIBS='$(call view_libs,$(1))' VIEW_ODB=$(VIEW_FINAL)/txps.odb \
	VIEW_SDC=$(VIEWS_DIR)/txps_views.sdc VIEW_SPEF=$(VIEW_FINAL)/txps.spef VIEW_OUT=$(VIEWS_DIR) \
	$(if $(filter SS,$(1)),VIEW_LEF=$(VIEWS_DIR)/txps.lef) \
	$(VIEW_PIN) $(PNR_CMD) -threads 6 flow/views.tcl > $(VIEWS_DIR)/view_$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/view_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

$(VIEWS_DIR)/txps.lef: $(VIEWS_DIR)/txps_SS.lib

$(VIEWS_DIR)/insertion.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/txps_$(corner).lib)
	{ printf '%-4s %-5s %8s %8s %8s %6s\n' corner clock min_ps mean_ps max_ps sinks; \
	  cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/insertion_$(corner).txt); } > $@

views: $(VIEWS_DIR)/txps.lef $(VIEWS_DIR)/insertion.txt
	@cat $(VIEWS_DIR)/insertion.txt

# -----------------------------------------------------------------------------
# Liberty agreement
# -----------------------------------------------------------------------------

CHECK_DIR   := $(VIEWS_DIR)/check
VIEW_LOAD   := $(shell sed -n 's/^set_load *\([0-9.]*\) *\[all_outputs\]/\1/p' constraints/txps_environment.sdc)

# rst_n reaches the reset synchronizer under a max-delay exception, which the
# timing model leaves out. The check prints its figures without judging them,
# and the top must constrain that crossing again.
VIEW_EXEMPT := rst_n

# The flat timing runs without port budgets, which OpenSTA cannot remove once
# they name a reference pin.
$(CHECK_DIR)/txps_ports_free.sdc: $(VIEWS_DIR)/txps_views.sdc
	mkdir -p $(@D)
	sed '/txps_ports_func.sdc/d' $< > $@

define port_corner
$(CHECK_DIR)/port_$(1).txt: $(CHECK_DIR)/txps_ports_free.sdc
	PORT_LIBS='$(call view_libs,$(1))' PORT_NETLIST=$(VIEW_FINAL)/txps.v PORT_SDC=$(CHECK_DIR)/txps_ports_free.sdc \
	PORT_SPEF=$(VIEW_FINAL)/txps.spef PORT_OUT=$$@ \
	$(VIEW_PIN) sta -no_splash -exit -threads 6 scripts/port_timing.tcl > $(CHECK_DIR)/port_$(1).log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/port_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_corner,$(corner))))

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/txps_$(corner).lib $(CHECK_DIR)/port_$(corner).txt)
	python3 scripts/check_liberty.py --load $(VIEW_LOAD) $(addprefix --exempt ,$(VIEW_EXEMPT)) \
	    $(foreach corner,$(VIEW_CORNERS),--view $(corner) $(VIEWS_DIR)/txps_$(corner).lib $(CHECK_DIR)/port_$(corner).txt)

# The TT view with 60 ps added to the first setup requirement (ahb_ready at
# zero slew), which the check must refuse with exit 1.
check-liberty-bad: $(VIEWS_DIR)/txps_TT.lib $(CHECK_DIR)/port_TT.txt
	mkdir -p $(CHECK_DIR)/bad
	awk '/timing_type : setup_rising/ && !done { armed = 1 } \
	     armed && /values\("/ { match($$0, /-?[0-9.]+/); \
	         $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 60) substr($$0, RSTART + RLENGTH); \
	         armed = 0; done = 1 } { print }' $(VIEWS_DIR)/txps_TT.lib > $(CHECK_DIR)/bad/txps_TT.lib
	! cmp -s $(VIEWS_DIR)/txps_TT.lib $(CHECK_DIR)/bad/txps_TT.lib
	python3 scripts/check_liberty.py --load $(VIEW_LOAD) $(addprefix --exempt ,$(VIEW_EXEMPT)) --view TT $(CHECK_DIR)/bad/txps_TT.lib $(CHECK_DIR)/port_TT.txt; \
	    status=$$?; echo "check-liberty-bad: exit $$status"; test $$status -eq 1
