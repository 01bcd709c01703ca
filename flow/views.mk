# =============================================================================
# views.mk: hand-off LEF and Liberty views of txps
# =============================================================================

# Each level writes its views beside its own layout, apart from the release
# 1.2 abstract of flow/reference.mk, which both are compared with.
VIEWS_DIR    ?= $(BUILD)/views
VIEW_FINAL   := $(BUILD)/final
VIEW_CPUS    ?= 8-13
VIEW_THREADS ?= 5
VIEW_PIN     := taskset -c $(VIEW_CPUS)
VIEW_CORNERS := SS TT FF

# Every Vt of the kit at one corner, in the platform's own editions of each
# file, then the SRAMs' typical views
view_groups = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
view_libs   = $(foreach group,$(view_groups),$(foreach vt,LVT RVT SLVT,\
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

include flow/reference.mk

.PHONY: views view-final check-liberty check-liberty-bad check-lef-identity check-lef-identity-bad

# -----------------------------------------------------------------------------
# Check settings
# -----------------------------------------------------------------------------

CHECK_DIR := $(VIEWS_DIR)/check

# Table points of the check: the driver's slew or the slow slew at the data
# inputs, and the SDC's load or a heavy one at the outputs. port_timing.tcl
# derives the driver's slew at each corner. The slow slew is what the same
# driver gives at SS into 20 fF, about 100 um of the platform's signal wire
# (0.17 fF/um), so a pin at the end of a long top-level run.
VIEW_LOAD      := $(shell sed -n 's/^set_load *\([0-9.]*\) *\[all_outputs\]/\1/p' constraints/txps_environment.sdc)
VIEW_DRIVER    := $(shell sed -n 's/^driver *= *"\(.*\)"/\1/p' $(LEVEL_LIMITS))
VIEW_SLOW_SLEW := 80
VIEW_LOADS     := $(VIEW_LOAD) 20

# rst_n reaches the reset synchronizer under a max-delay exception, which the
# timing model leaves out. The check prints its figures without judging them,
# and the top must constrain that crossing again.
VIEW_EXEMPT := rst_n

# -----------------------------------------------------------------------------
# Stamp
# -----------------------------------------------------------------------------

# The views and the flat port timing rerun when the final layout, the
# constraints, the scripts or the grade's period and budgets change in
# content.
VIEW_INPUTS   := $(VIEW_FINAL)/txps.odb $(VIEW_FINAL)/txps.v $(VIEW_FINAL)/txps.spef $(CONSTRAINTS) \
                 flow/views.tcl scripts/clock_sinks.tcl scripts/clock_tree_arcs.py scripts/port_timing.tcl
VIEW_SETTINGS := $(VIEW_CORNERS) $(foreach corner,$(VIEW_CORNERS),$(call view_libs,$(corner))) \
                 $(VIEW_DRIVER) $(VIEW_SLOW_SLEW) $(VIEW_LOADS)
VIEW_SETTINGS += $(GRADE_SETTINGS)

# The grade's views read its final layout as it stands and never start the
# closure stages that make it. Without it they stop with exit 2.
VIEW_LAYOUT := $(if $(filter 1200,$(GRADE)),view-final,$(VIEW_FINAL)/txps.gds)

$(eval $(call stamp,views,$(VIEW_SETTINGS),$(VIEW_INPUTS),$(VIEW_LAYOUT)))

view-final:
	@for file in txps.odb txps.v txps.spef txps.gds; do test -f $(VIEW_FINAL)/$$file || \
	    { echo "$(VIEW_FINAL)/$$file is missing, run make GRADE=$(GRADE) final first"; exit 2; }; done

# -----------------------------------------------------------------------------
# View constraints
# -----------------------------------------------------------------------------

# The views are written without the port drivers, because the timing model
# counts the clock port's driving cell into every arc. They are also written
# without the on-chip variation derates, which the model applies to the port
# checks but not to the clock-to-output arcs. The top's own SDC gives both
# again, and its derates then reach the views' arcs. The derates of the SRAMs'
# typical views stay. The grade's period and sync budgets reach the timer
# through the environment, which the Makefile exports for GRADE=1200.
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
# corner, so every view reads the same SPEF. The timing model is kept under
# model/, and the view is that model with the measured clock tree arcs.
define view_corner
$(VIEWS_DIR)/txps_$(1).lib: $(VIEWS_DIR)/txps_views.sdc
	mkdir -p $(VIEWS_DIR)/model
	VIEW_CORNER=$(1) VIEW_LIBS='$(call view_libs,$(1))' VIEW_ODB=$(VIEW_FINAL)/txps.odb \
	VIEW_SDC=$(VIEWS_DIR)/txps_views.sdc VIEW_SPEF=$(VIEW_FINAL)/txps.spef VIEW_OUT=$(VIEWS_DIR) \
	VIEW_MODEL=$(VIEWS_DIR)/model/txps_$(1).lib $(if $(filter SS,$(1)),VIEW_LEF=$(VIEWS_DIR)/txps.lef) \
	$(VIEW_PIN) $(PNR_CMD) -threads $(VIEW_THREADS) flow/views.tcl > $(VIEWS_DIR)/view_$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/view_$(1).log; exit 1; }
	python3 scripts/clock_tree_arcs.py $(VIEWS_DIR)/model/txps_$(1).lib $(VIEWS_DIR)/clock_tree_$(1).txt $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

$(VIEWS_DIR)/txps.lef: $(VIEWS_DIR)/txps_SS.lib

$(VIEWS_DIR)/insertion.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/txps_$(corner).lib)
	{ printf '%-4s %-5s %8s %8s %8s %6s\n' corner clock min_ps mean_ps max_ps sinks; \
	  cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/insertion_$(corner).txt); } > $@

views: $(VIEWS_DIR)/txps.lef $(VIEWS_DIR)/insertion.txt
	@cat $(VIEWS_DIR)/insertion.txt

# -----------------------------------------------------------------------------
# Views in the timer
# -----------------------------------------------------------------------------

# Every view must load and link in the timer without a message. The timer
# exits 0 even after an error in a file, so its log is searched.
load_view = (printf 'read_liberty %s\nread_verilog %s\nlink_design txps_wrapper\n' $(1) $(CHECK_DIR)/txps_wrapper.v \
                 | $(VIEW_PIN) sta -no_splash > $(2) 2>&1 || exit 2; \
             ! grep -i -E 'warning|error' $(2))

$(CHECK_DIR)/txps_wrapper.v:
	mkdir -p $(@D)
	printf 'module txps_wrapper ();\n  txps u_txps ();\nendmodule\n' > $@

define view_load
$(CHECK_DIR)/load_$(1).log: $(VIEWS_DIR)/txps_$(1).lib $(CHECK_DIR)/txps_wrapper.v
	$$(call load_view,$(VIEWS_DIR)/txps_$(1).lib,$$@.new)
	mv $$@.new $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_load,$(corner))))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# The flat timing runs without port budgets, which OpenSTA cannot remove once
# they name a reference pin.
$(CHECK_DIR)/txps_ports_free.sdc: $(VIEWS_DIR)/txps_views.sdc
	mkdir -p $(@D)
	sed '/txps_ports_func.sdc/d' $< > $@

define port_corner
$(CHECK_DIR)/port_$(1).txt: $(CHECK_DIR)/txps_ports_free.sdc
	test -n '$(VIEW_DRIVER)' || { echo "views: no port driver in $(LEVEL_LIMITS)"; exit 2; }
	PORT_LIBS='$(call view_libs,$(1))' PORT_NETLIST=$(VIEW_FINAL)/txps.v PORT_SDC=$(CHECK_DIR)/txps_ports_free.sdc \
	PORT_SPEF=$(VIEW_FINAL)/txps.spef PORT_DRIVER=$(VIEW_DRIVER) PORT_SLOW_SLEW=$(VIEW_SLOW_SLEW) \
	PORT_LOADS='$(VIEW_LOADS)' PORT_OUT=$$@ \
	$(VIEW_PIN) sta -no_splash -exit -threads $(VIEW_THREADS) scripts/port_timing.tcl > $(CHECK_DIR)/port_$(1).log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/port_$(1).log; exit 1; }
	@grep '^driver' $(CHECK_DIR)/port_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_corner,$(corner))))

# -----------------------------------------------------------------------------
# Liberty agreement
# -----------------------------------------------------------------------------

CHECK_LIBERTY = python3 scripts/check_liberty.py $(addprefix --exempt ,$(VIEW_EXEMPT))

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(CHECK_DIR)/load_$(corner).log $(CHECK_DIR)/port_$(corner).txt)
	$(CHECK_LIBERTY) $(foreach corner,$(VIEW_CORNERS),--view $(corner) $(VIEWS_DIR)/txps_$(corner).lib $(CHECK_DIR)/port_$(corner).txt)

# Three spoiled copies of the TT view, each of which must fail: 60 ps added
# to the first setup requirement (ahb_ready), 30 ps added to the rising edge
# of max_clock_tree_path on clk at every transition, and a table on a
# template that the view does not define.
BAD_DIR := $(CHECK_DIR)/bad

check-liberty-bad: $(VIEWS_DIR)/txps_TT.lib $(CHECK_DIR)/port_TT.txt $(CHECK_DIR)/txps_wrapper.v
	mkdir -p $(BAD_DIR)
	awk '/timing_type : setup_rising/ && !done { armed = 1 } \
	     armed && /values\("/ { match($$0, /-?[0-9.]+/); \
	         $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 60) substr($$0, RSTART + RLENGTH); \
	         armed = 0; done = 1 } { print }' $< > $(BAD_DIR)/txps_TT_setup.lib
	awk '/pin\("clk"\)/ { pin = 1 } pin && /timing_type : max_clock_tree_path/ { armed = 1 } \
	     armed && /values\("/ { rest = $$0; $$0 = ""; \
	         while (match(rest, /-?[0-9.]+/)) { \
	             $$0 = $$0 substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 30); \
	             rest = substr(rest, RSTART + RLENGTH) } \
	         $$0 = $$0 rest; armed = 0; pin = 0 } { print }' $< > $(BAD_DIR)/txps_TT_tree.lib
	sed '0,/cell_rise(clock_tree_transition)/s//cell_rise(no_such_template)/' $< > $(BAD_DIR)/txps_TT_template.lib
	for case in setup tree template; do ! cmp -s $< $(BAD_DIR)/txps_TT_$$case.lib || exit 2; done
	$(call expect_failure,$(CHECK_LIBERTY) --view TT $(BAD_DIR)/txps_TT_setup.lib $(CHECK_DIR)/port_TT.txt)
	$(call expect_failure,$(CHECK_LIBERTY) --view TT $(BAD_DIR)/txps_TT_tree.lib $(CHECK_DIR)/port_TT.txt)
	$(call expect_failure,$(call load_view,$(BAD_DIR)/txps_TT_template.lib,$(BAD_DIR)/load_template.log))

# -----------------------------------------------------------------------------
# Abstract against release 1.2
# -----------------------------------------------------------------------------

# Either level must fit the column in place of release 1.2, so its outline,
# pins and M9 straps must match release 1.2's abstract exactly. Other
# differences, such as blockages from the grade's own straps below M9, are
# listed only. The reference is never rebuilt from here, and the check
# refuses it with exit 2 unless its SHA-256 is the committed one.
lef_identity    = python3 scripts/check_lef_identity.py --reference $(1) --reference-sha256 $(REFERENCE_HASH)
LEF_IDENTITY   := $(call lef_identity,$(REFERENCE_LEF))
REFERENCE_READY = test -f $(REFERENCE_LEF) || { echo "$(REFERENCE_LEF) is missing, run make reference-abstract first"; exit 2; }

check-lef-identity: $(VIEWS_DIR)/txps.lef
	@$(REFERENCE_READY)
	$(LEF_IDENTITY) --lef $<

# The level's abstract with sync_in_time[3] one M5 track east must fail, and
# the failure must name the pin, as must one with that pin written after
# sync_in_time[4]. The reference with its first space turned
# into a tab reads as the same abstract, so only its hash can refuse it.
check-lef-identity-bad: $(VIEWS_DIR)/txps.lef
	@$(REFERENCE_READY)
	mkdir -p $(BAD_DIR)
	python3 scripts/move_pin.py --pin 'sync_in_time[3]' --tracks 1 --abstract $< \
	    --out $(BAD_DIR)/txps_pin_moved.lef --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef || exit 2
	$(call expect_failure,$(LEF_IDENTITY) --lef $(BAD_DIR)/txps_pin_moved.lef > $(BAD_DIR)/lef_identity.txt)
	@cat $(BAD_DIR)/lef_identity.txt
	@grep -q -F 'FAIL pin shapes: sync_in_time[3]:' $(BAD_DIR)/lef_identity.txt || \
	    { echo "$@: the failure does not name sync_in_time[3]"; exit 1; }
	python3 scripts/move_pin.py --pin 'sync_in_time[3]' --after 'sync_in_time[4]' --abstract $< \
	    --out $(BAD_DIR)/txps_pin_order.lef --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef || exit 2
	$(call expect_failure,$(LEF_IDENTITY) --lef $(BAD_DIR)/txps_pin_order.lef > $(BAD_DIR)/lef_order.txt)
	@cat $(BAD_DIR)/lef_order.txt
	@grep -q -F 'FAIL pin order:' $(BAD_DIR)/lef_order.txt || { echo "$@: the failure is not one of pin order"; exit 1; }
	sed '0,/ /s//\t/' $(REFERENCE_LEF) > $(BAD_DIR)/txps_1_2_byte.lef
	test "$$(cmp -l $(REFERENCE_LEF) $(BAD_DIR)/txps_1_2_byte.lef | wc -l)" -eq 1 || exit 2
	@status=0; $(call lef_identity,$(BAD_DIR)/txps_1_2_byte.lef) --lef $(REFERENCE_LEF) \
	    > $(BAD_DIR)/reference_byte.txt 2>&1 || status=$$?; cat $(BAD_DIR)/reference_byte.txt; \
	if [ $$status -eq 2 ] && grep -q SHA-256 $(BAD_DIR)/reference_byte.txt; then \
	  echo "$@: the changed reference was refused, as it must"; \
	else echo "$@: expected the changed reference to be refused with exit 2, got exit $$status"; exit 1; fi
