# =============================================================================
# power.mk: power and drop of a level at a chosen bulk delay
# =============================================================================

POWER_DELAY   ?= 64
POWER_DELAYS  ?= 0 16 64
POWER_CPUS    ?= 8-14
POWER_THREADS ?= 4

.PHONY: power-probe power-probes power-split power-groups-bad check-power-listed check-power-listed-bad

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# A probe's design file must stay its level's with another bench, so a
# change to the level's design file stops the probe until it is copied over.
ifeq ($(GRADE),1200)
POWER_LAYOUT  ?= build/txps_1200/final
POWER_OUT     ?= build/txps_1200/power
POWER_CONFIG  := signoff/txps_1200_power.toml
POWER_LIMITS  := signoff/txps_1200.limits.toml
POWER_SAME_DESIGN = python3 -c 'import json, sys; \
  grade, probe = (json.load(open(f"designs/{name}.json")) for name in ("txps_1200", "txps_1200_power")); \
  grade.pop("bench"); probe.pop("bench"); \
  sys.exit(0 if grade == probe else "designs/txps_1200_power.json differs from designs/txps_1200.json outside its bench")'
else
POWER_LAYOUT  ?= build/txps/final
POWER_OUT     ?= build/txps/power
POWER_CONFIG  := signoff/txps_power.toml
POWER_LIMITS  := signoff/txps.limits.toml
POWER_SAME_DESIGN = python3 -c 'import json, sys; \
  level, probe = (json.load(open(name)) for name in ("design.json", "designs/txps_power.json")); \
  level.pop("bench"); probe.pop("bench"); \
  sys.exit(0 if level == probe else "designs/txps_power.json differs from design.json outside its bench")'
endif

# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

# $(call POWER_SPLIT,RUN FOLDER)
POWER_SPLIT = python3 scripts/power_groups.py $(1)/power/instances.tsv --netlist $(1)/layout/final.v \
              --limits $(POWER_LIMITS) --report $(1)/report.json

# The shell variable delay selects the run, so that one recipe serves both
# targets. signoff empties its output folder first, so every run is whole.
# The split is printed even when the drop fails its limit, and the probe
# then fails after it.
POWER_PROBE = start=$$(date +%s); \
  taskset -c $(POWER_CPUS) signoff run $(POWER_CONFIG) --only power,ir -D layout=$(POWER_LAYOUT) -D delay=$$delay \
    --out $(POWER_OUT)/delay_$$delay -j $(POWER_THREADS); status=$$?; \
  echo "power-probe: layout $(POWER_LAYOUT), delay $$delay, $$(( $$(date +%s) - start )) s"; \
  $(call POWER_SPLIT,$(POWER_OUT)/delay_$$delay) && [ $$status -eq 0 ]

power-probe:
	@$(POWER_SAME_DESIGN)
	@delay=$(POWER_DELAY); $(POWER_PROBE)

power-probes:
	@$(POWER_SAME_DESIGN)
	@for delay in $(POWER_DELAYS); do $(POWER_PROBE) || exit 1; done

# The split of a finished run, the probe's or a whole sign-off's
# (POWER_RUN=build/signoff/txps_1200, or build/signoff/txps)
POWER_RUN ?= $(POWER_OUT)/delay_$(POWER_DELAY)

power-split:
	@$(call POWER_SPLIT,$(POWER_RUN))

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Damaged copies of a run's files must each be refused: a table cut in the
# middle of a row, one cut at a row's end, one with a column more, a
# netlist and table with a register of a unit that no rule knows, and a
# report whose power_mw is 1% above the table's. For the 1.0 GHz level,
# whose release 1.2 layout holds ECO cells, a synthesized gate renamed to
# an ECO name of no known kind (eco_unknown) must be refused too.
POWER_BAD = $(POWER_OUT)/bad

power-groups-bad:
	@mkdir -p $(POWER_BAD)
	head -c 400000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/cut_row.tsv
	head -n 5000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/cut_line.tsv
	sed '1s/$$/\tpeak_w/; 2,$$s/$$/\t0/' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/column.tsv
	sed 's/^u_regs\.clipped/u_unknown.clipped/' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/unit.tsv
	sed 's/\\u_regs\.clipped/\\u_unknown.clipped/' $(POWER_RUN)/layout/final.v > $(POWER_BAD)/unit.v
	cp $(POWER_RUN)/power/instances.tsv $(POWER_BAD)/total.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(POWER_BAD)/total.json
	@for case in cut_row:2 cut_line:2 column:2 unit:2 total:1; do \
	  table=$${case%:*}; expected=$${case#*:}; \
	  netlist=$(POWER_RUN)/layout/final.v; [ $$table = unit ] && netlist=$(POWER_BAD)/unit.v; \
	  report=$(POWER_RUN)/report.json; [ $$table = total ] && report=$(POWER_BAD)/total.json; \
	  python3 scripts/power_groups.py $(POWER_BAD)/$$table.tsv --netlist $$netlist \
	    --limits $(POWER_LIMITS) --report $$report > $(POWER_BAD)/$$table.log 2>&1; status=$$?; \
	  reason=$$(tail -n 1 $(POWER_BAD)/$$table.log); \
	  if [ $$status -ne $$expected ] || [ "$${reason#power_groups: }" = "$$reason" ]; then \
	    echo "power-groups-bad: $$table.tsv ended with exit $$status, expected $$expected: $$reason"; exit 1; \
	  fi; \
	  echo "power-groups-bad: $$table.tsv refused, exit $$status: $$reason"; \
	done
ifneq ($(GRADE),1200)
	@name=$$(awk -F '\t' '$$1 ~ /^_[0-9]+_$$/ { print $$1; exit }' $(POWER_RUN)/power/instances.tsv); \
	sed "s/^$$name\t/eco_unknown$$name\t/" $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/eco.tsv; \
	sed "s/ $$name (/ eco_unknown$$name (/" $(POWER_RUN)/layout/final.v > $(POWER_BAD)/eco.v; \
	python3 scripts/power_groups.py $(POWER_BAD)/eco.tsv --netlist $(POWER_BAD)/eco.v \
	  --limits $(POWER_LIMITS) --report $(POWER_RUN)/report.json > $(POWER_BAD)/eco.log 2>&1; status=$$?; \
	reason=$$(tail -n 1 $(POWER_BAD)/eco.log); \
	if [ $$status -ne 2 ] || ! grep -q "^power_groups: no group for eco_unknown$$name " $(POWER_BAD)/eco.log; then \
	  echo "power-groups-bad: eco.tsv ended with exit $$status, expected 2 with no group for eco_unknown$$name: $$reason"; \
	  exit 1; \
	fi; \
	echo "power-groups-bad: eco.tsv refused, exit $$status: $$reason"
endif

# -----------------------------------------------------------------------------
# The grade's figure at bulk delay 64
# -----------------------------------------------------------------------------

# The aim is 10% below release 1.3's 87.73 mW by the probe. While it is
# missed the pending list gives what the grade draws, and the probe may
# read no more than that row lists, nor the row list more than release
# 1.4's 79.24 mW, the most on record while the aim was missed. Once it is
# met, as in releases 1.8 and 1.9, the bar is the release's figure, to
# 0.01 mW, which may not lie above the aim (run records 24 and 25).
ifeq ($(GRADE),1200)
POWER_AIM_MW    := 78.96
POWER_RECORD_MW := 79.24
POWER_LISTED_MW := 78.96

# $(call POWER_LISTED,REPORT,PENDING LIST)
POWER_LISTED = python3 scripts/check_power_listed.py $(1) --pending $(2) --row power_budget_delay64 \
               --listed $(POWER_LISTED_MW) --aim $(POWER_AIM_MW) --record $(POWER_RECORD_MW)

check-power-listed:
	$(call POWER_LISTED,$(POWER_OUT)/delay_64/report.json,signoff/pending)

# Each case is a report of the probe's form, against the pending list or a
# list of its own: release 1.7's figure (80.138 mW) must fail, and so must
# 0.01 mW above the release's figure, and a figure below the bar with a
# row above the record; a report without the figure and a row without one
# must stop the check. None needs a layout, so CI runs them too.
POWER_LISTED_BAD = $(BUILD)/power_listed_bad
power_report = python3 -c 'import json, sys; json.dump({"figures": {} if sys.argv[2] == "none" else \
                 {"power_mw": float(sys.argv[2])}}, open(sys.argv[1], "w"))' $(1) $(2)

check-power-listed-bad:
	@mkdir -p $(POWER_LISTED_BAD)
	$(call power_report,$(POWER_LISTED_BAD)/release_1_7.json,80.138)
	$(call expect_failure,$(call POWER_LISTED,$(POWER_LISTED_BAD)/release_1_7.json,signoff/pending))
	$(call power_report,$(POWER_LISTED_BAD)/above.json,$$(python3 -c 'print($(POWER_LISTED_MW) + 0.01)'))
	$(call expect_failure,$(call POWER_LISTED,$(POWER_LISTED_BAD)/above.json,signoff/pending))
	$(call power_report,$(POWER_LISTED_BAD)/below.json,78.000)
	echo 'power_budget_delay64  79.30 mW at TT at bulk delay 64' > $(POWER_LISTED_BAD)/pending_raised
	$(call expect_failure,$(call POWER_LISTED,$(POWER_LISTED_BAD)/below.json,$(POWER_LISTED_BAD)/pending_raised))
	$(call power_report,$(POWER_LISTED_BAD)/none.json,none)
	status=0; $(call POWER_LISTED,$(POWER_LISTED_BAD)/none.json,signoff/pending) || status=$$?; \
	test $$status -eq 2 || { echo "$@: a report without power_mw ended with exit $$status, expected 2"; exit 1; }
	echo 'power_budget_delay64  no figure given' > $(POWER_LISTED_BAD)/pending_none
	status=0; $(call POWER_LISTED,$(POWER_LISTED_BAD)/below.json,$(POWER_LISTED_BAD)/pending_none) || status=$$?; \
	test $$status -eq 2 || { echo "$@: a row without a figure ended with exit $$status, expected 2"; exit 1; }
endif
