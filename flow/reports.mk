# Reports on the final database

REPORT_DB ?= $(FINAL_OUT)
REPORT_SPEF ?= $(BUILD_DIR)/final/tl1_final.spef
REPORT_FILE ?= $(BUILD_DIR)/final/physical_report.txt
BANK_DB ?= $(FINAL_OUT)
BANK_SPEF ?= $(BUILD_DIR)/final/tl1_final.spef
BANK_REPORT ?= $(BUILD_DIR)/final/bank_slack.rst
FAULT_DIR ?= $(BUILD_DIR)/faults

.PHONY: physical-report physical-report-fault bank-slack bank-slack-fault

# Areas, clock arrivals at SS, FF and TT, and the Vt mix.
# Set REPORT_SPEF=estimate for placement estimates in place of the final SPEF.
physical-report: $(REPORT_DB)
	REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_FILE=$(REPORT_FILE) \
	  $(OPENROAD) scripts/final_report.tcl

# The same report on a copy with too many SLVT cells, which must fail on the Vt mix
physical-report-fault: $(REPORT_DB)
	mkdir -p $(FAULT_DIR)
	FAULT_DB=$(REPORT_DB) FAULT_OUT=$(FAULT_DIR)/vt_fault.odb $(OPENROAD) tests/cases/vt_fault.tcl
	! REPORT_DB=$(FAULT_DIR)/vt_fault.odb REPORT_SPEF=$(REPORT_SPEF) REPORT_FILE=$(FAULT_DIR)/physical_report.txt \
	  $(OPENROAD) scripts/final_report.tcl > $(FAULT_DIR)/physical_report.log 2>&1
	grep "SLVT is .* of cells, above $(SLVT_MAX_PCT)%" $(FAULT_DIR)/physical_report.log
	echo "physical-report failed on the SLVT fault as it should"

# Worst address and read setup slack of each data bank at SS, and the clock arrivals at its pin and at the
# registers of those two paths at SS and FF, each corner in a session of its own, as reStructuredText.
# Set BANK_SPEF empty for placement estimates. On an earlier stage's database, add make -o with that database,
# since the prerequisite would otherwise check every stage before it.
bank-slack: $(BANK_DB)
	BANK_DB=$(BANK_DB) BANK_SPEF=$(BANK_SPEF) BANK_REPORT=$(BANK_REPORT) $(OPENROAD) scripts/bank_slack.tcl

# The same table on a copy in which bank 5 has no read data pin connected, which must fail
bank-slack-fault: $(BANK_DB)
	mkdir -p $(FAULT_DIR)
	FAULT_DB=$(BANK_DB) FAULT_OUT=$(FAULT_DIR)/bank_slack_fault.odb $(OPENROAD) tests/cases/bank_slack_fault.tcl
	! BANK_DB=$(FAULT_DIR)/bank_slack_fault.odb BANK_SPEF=$(BANK_SPEF) BANK_REPORT=$(FAULT_DIR)/bank_slack.rst \
	  $(OPENROAD) scripts/bank_slack.tcl > $(FAULT_DIR)/bank_slack.log 2>&1
	grep "bank 5 has no timed read path" $(FAULT_DIR)/bank_slack.log
	echo "bank-slack failed on the cut bank as it should"

# Pictures of the final layout, and of the last detailed route's violations over it.
# The last route is the reroute stage's last round if it had one, else the slew stage's if it split a net,
# else the route stage's. A reroute stage without rounds leaves no report, and ls then fails under pipefail.
.PHONY: pictures
pictures: $(FINAL_OUT)
	LEFS="$(TECH_LEF) $(FINAL_LEFS) $(MACRO_LEFS)" $(PYTHON_EXE) scripts/layout_picture.py \
	  $(BUILD_DIR)/final/tl1_final.def $(BUILD_DIR)/final/layout.png
	report=$$(ls $(BUILD_DIR)/reroute/drc_*.rpt 2>/dev/null | sort -V | tail -n 1 || true); \
	if [ -z "$$report" ] && [ -f $(BUILD_DIR)/slew/drc.rpt ]; then report=$(BUILD_DIR)/slew/drc.rpt; fi; \
	if [ -z "$$report" ]; then report=$(BUILD_DIR)/route/drc.rpt; fi; \
	echo "pictures: violations of the last detailed route from $$report"; \
	LEFS="$(TECH_LEF) $(FINAL_LEFS) $(MACRO_LEFS)" $(PYTHON_EXE) scripts/layout_picture.py \
	  $(BUILD_DIR)/final/tl1_final.def $(BUILD_DIR)/final/violations.png $$report

# Sign-off's supply feed points, every 20 um along each M7 strap of the floorplan's grid
.PHONY: power-sources
power-sources: $(FLOORPLAN_OUT)
	SOURCES_DB=$(FLOORPLAN_OUT) SOURCES_LAYER=M7 SOURCES_PITCH_UM=20 SOURCES_TOML=signoff/tl1.sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl

# Signoff's M4.S.2 markers, each of which must lie on a pin gap inside a macro abstract
MACRO_GAP_REPORT ?= build/signoff/$(LEVEL)/drc/violations.txt
MACRO_GAP_SIGNOFF ?= $(dir $(MACRO_GAP_REPORT))../report.json
MACRO_GAP_DB ?= $(FINAL_OUT)
MACRO_GAP_LEFS ?= $(MACRO_LEFS)
MACRO_GAP_FAULT ?= tests/cases/macro_pin_gap_fault.txt
MACRO_GAP_CHECK = $(OPENROAD) -python scripts/check_macro_pin_gaps.py --database $(MACRO_GAP_DB) \
  --signoff-report $(MACRO_GAP_SIGNOFF) $(MACRO_GAP_LEFS)

.PHONY: check-macro-pin-gaps check-macro-pin-gaps-fault

check-macro-pin-gaps: $(MACRO_GAP_DB)
	$(MACRO_GAP_CHECK) --violations $(MACRO_GAP_REPORT)

# The same check on signoff's markers with one moved into the channel between banks 8 and 9, which must fail
check-macro-pin-gaps-fault: $(MACRO_GAP_DB)
	status=0; log=$$($(MACRO_GAP_CHECK) --violations $(MACRO_GAP_FAULT) 2>&1) || status=$$?; \
	echo "$$log"; \
	test $$status -ne 0 || { echo "check-macro-pin-gaps passed the planted marker"; exit 1; }; \
	grep -F "marker (76.374, 40.656) to (76.374, 40.68) is on no pin gap" <<< "$$log"; \
	grep -x "check_macro_pin_gaps: FAIL, 1 problem" <<< "$$log"; \
	echo "check-macro-pin-gaps failed on the planted marker as it should"

# Sign-off's power of the final layout by part, by unit, by kind, by threshold and by macro
POWER_SIGNOFF ?= build/signoff/$(LEVEL)
POWER_NETLIST ?= $(BUILD_DIR)/final/tl1_final.v
POWER_BREAKDOWN ?= $(BUILD_DIR)/final/power_breakdown.txt
POWER_BREAKDOWN_RUN = python3 scripts/power_breakdown.py $(POWER_NETLIST) $(1) $(POWER_SIGNOFF)/report.json \
  signoff/$(LEVEL).limits.toml

.PHONY: power-breakdown power-breakdown-fault

# Read only what sign-off and the final stage left, since a prerequisite on the database would start the flow
power-breakdown:
	test -f $(POWER_NETLIST) -a -f $(POWER_SIGNOFF)/report.json
	$(call POWER_BREAKDOWN_RUN,$(POWER_SIGNOFF)/power/instances.tsv) | tee $(POWER_BREAKDOWN)

# The same breakdown with data bank 7 left out of sign-off's instance table, which must fail on the sum
power-breakdown-fault:
	test -f $(POWER_NETLIST) -a -f $(POWER_SIGNOFF)/report.json
	mkdir -p $(FAULT_DIR)
	grep -v -F 'g_bank[7].u_data_bank.u_macro' $(POWER_SIGNOFF)/power/instances.tsv > $(FAULT_DIR)/power_instances.tsv
	! $(call POWER_BREAKDOWN_RUN,$(FAULT_DIR)/power_instances.tsv) > $(FAULT_DIR)/power_breakdown.log 2>&1
	grep "the macro views and their allowance do not add up to macro_power_mw" $(FAULT_DIR)/power_breakdown.log
	echo "power-breakdown failed on the table without bank 7 as it should"

# The router checker's markers against sign-off's DRC windows, by class and by place.
# Set ROUTE_MARKERS_OPTIONS for an ECO's check: --before-database, --eco-nets, --route-summary, --earlier-report,
# --earlier-drc and --trace. The reader opens only files, since a prerequisite on the database would start the flow.
ROUTE_MARKERS_REPORT ?= $(BUILD_DIR)/reroute/check_1.rpt
ROUTE_MARKERS_DB ?= $(BUILD_DIR)/final/tl1_final.odb
ROUTE_MARKERS_DRC ?= build/signoff/$(LEVEL)/drc
ROUTE_MARKERS_OPTIONS ?= --log $(BUILD_DIR)/reroute/reroute.log
ROUTE_MARKERS_FAULT ?= tests/cases/route_markers_fault.txt
ROUTE_MARKERS_RUN = openroad -no_init -no_splash -exit -threads 1 -python scripts/route_markers.py $(1) \
  --database $(ROUTE_MARKERS_DB) --drc $(ROUTE_MARKERS_DRC)

.PHONY: route-markers route-markers-fault

route-markers:
	$(call ROUTE_MARKERS_RUN,$(ROUTE_MARKERS_REPORT)) $(ROUTE_MARKERS_OPTIONS)

# The same reader on a report whose second marker has a bbox line without its layer, which must fail on that line
route-markers-fault:
	status=0; log=$$($(call ROUTE_MARKERS_RUN,$(ROUTE_MARKERS_FAULT)) 2>&1) || status=$$?; \
	echo "$$log"; \
	test $$status -ne 0 || { echo "route-markers read the report without a fault"; exit 1; }; \
	grep -F "route_markers: FAIL: $(ROUTE_MARKERS_FAULT) line 6: cannot parse" <<< "$$log"; \
	echo "route-markers failed on the line without a layer as it should"

# Failing setup endpoints at SS of a stage by path class and by start and end unit, timed on a new global route
PATHS_STAGE ?= groute
PATHS_DIR ?= $(BUILD_DIR)/path_classes
PATHS_FAULT ?= tests/cases/path_classes_fault.tsv

.PHONY: path-classes path-classes-fault

path-classes:
	mkdir -p $(PATHS_DIR)
	test -f $(BUILD_DIR)/$(PATHS_STAGE)/tl1_$(PATHS_STAGE).odb
	PATHS_STAGE=$(PATHS_STAGE) PATHS_TABLE=$(PATHS_DIR)/$(PATHS_STAGE).tsv $(OPENROAD) scripts/path_classes.tcl \
	  | tee $(PATHS_DIR)/$(PATHS_STAGE).log | grep path_classes
	python3 scripts/path_classes.py $(PATHS_DIR)/$(PATHS_STAGE).tsv --label "$(LEVEL) $(PATHS_STAGE)" \
	  --out $(PATHS_DIR)/$(PATHS_STAGE).rst

# The same tables from a list whose third endpoint has no slack, which must fail on that line
path-classes-fault:
	status=0; log=$$(python3 scripts/path_classes.py $(PATHS_FAULT) 2>&1) || status=$$?; \
	echo "$$log"; \
	test $$status -ne 0 || { echo "path_classes read the list without a fault"; exit 1; }; \
	grep -F "path_classes: FAIL $(PATHS_FAULT) line 4: 6 fields, expected 7" <<< "$$log"; \
	echo "path_classes failed on the endpoint without a slack as it should"
