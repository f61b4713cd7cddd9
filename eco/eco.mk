# Layout ECO of tl1_eco1

# The ECO starts from release 1.1's final database, which make rebuilds from the frozen tl1 sources.
# Set ECO1_START and ECO1_START_SPEF to start from a kept build, and ECO1_DIR to work in another folder.
ECO1_DIR ?= build/tl1_eco1
ECO1_START ?= $(FINAL_OUT)
ECO1_START_SPEF ?= $(BUILD_DIR)/final/tl1_final.spef
ECO1_EDIT := $(ECO1_DIR)/eco/tl1_edit.odb
ECO1_ROUTED := $(ECO1_DIR)/eco/tl1_routed.odb
ECO1_FINAL := $(ECO1_DIR)/final/tl1_final.odb
ECO1_SPARE_MAP := $(ECO1_DIR)/eco/spare_map.txt
ECO1_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# The project's scripts run on the ECO's views through make's own targets, with the build folder set to the
# ECO's. -o keeps make from building tl1's flow in that folder, since the final database is the ECO's.
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1_FINAL) BUILD_DIR=$(ECO1_DIR) SCAN_DIR=$(ECO1_DIR)/scan \
  FOUR_STATE_DIR=$(ECO1_DIR)/fourstate

.PHONY: eco1 eco1-edit eco1-route eco1-final eco1-check-spares eco1-check-spares-fault eco1-scripts eco1-handoff \
  eco1-pictures eco1-macro-pin-gaps

eco1: $(ECO1_FINAL)
eco1-edit: $(ECO1_EDIT)
eco1-route: $(ECO1_ROUTED)
eco1-final: $(ECO1_FINAL)

$(ECO1_DIR)/eco/inputs.sha256: FORCE
	@$(call stamp,$@,$(ECO1_START) $(FLOW_TCL) eco/edit.tcl eco/measure.tcl eco/tap_load.py $(SDC_FUNC),SPARE_PREFIX)

$(ECO1_DIR)/route/inputs.sha256: FORCE
	@$(call stamp,$@,$(ECO1_EDIT) eco/route.tcl eco/splice.py,ECO_ROUTE_THREADS)

$(ECO1_DIR)/final/inputs.sha256: FORCE
	@$(call stamp,$@,$(ECO1_ROUTED) $(FLOW_TCL) eco/final.tcl flow/stream.py $(SDC_FUNC),RCX_RULES STD_GDS FILL_CELLS TAP_CELL)

# Connect the spares, then measure on the start's own parasitics the setup slack that the taps' loads cost at SS
$(ECO1_EDIT): $(ECO1_START) $(ECO1_DIR)/eco/inputs.sha256
	ECO_START=$(ECO1_START) ECO_DIR=$(ECO1_DIR)/eco $(ECO1_OPENROAD) -log $(ECO1_DIR)/eco/edit.log eco/edit.tcl
	ECO_START=$(ECO1_START) ECO_SPEF=$(ECO1_START_SPEF) ECO_DIR=$(ECO1_DIR)/eco \
	  $(ECO1_OPENROAD) -log $(ECO1_DIR)/eco/measure.log eco/measure.tcl

# Route the new branches alone with every other wire held, and splice them into the edited database.
# The scratch route is pinned at ECO_ROUTE_THREADS, since the router's result repeats only at one thread count.
export ECO_ROUTE_THREADS := 8
$(ECO1_ROUTED): $(ECO1_EDIT) $(ECO1_DIR)/route/inputs.sha256
	ECO_DIR=$(ECO1_DIR)/eco ECO_START=$(ECO1_START) openroad -no_init -no_splash -exit eco/route.tcl \
	  > $(ECO1_DIR)/eco/route.log 2>&1 || { tail -n 20 $(ECO1_DIR)/eco/route.log; exit 1; }
	tail -n 5 $(ECO1_DIR)/eco/route.log
	ECO_DIR=$(ECO1_DIR)/eco ECO_START=$(ECO1_START) openroad -no_init -no_splash -exit -python eco/splice.py \
	  > $(ECO1_DIR)/eco/splice.log 2>&1 || { tail -n 20 $(ECO1_DIR)/eco/splice.log; exit 1; }
	tail -n 5 $(ECO1_DIR)/eco/splice.log
	cat $(ECO1_DIR)/eco/route_summary.txt

# Extract, time and stream the ECO's layout
$(ECO1_FINAL): $(ECO1_ROUTED) $(ECO1_DIR)/final/inputs.sha256
	ECO_ROUTED=$(ECO1_ROUTED) ECO_DIR=$(ECO1_DIR)/eco ECO_FINAL_DIR=$(ECO1_DIR)/final \
	  $(ECO1_OPENROAD) -log $(ECO1_DIR)/final/final.log eco/final.tcl

# Hold the spare groups of the ECO's database against its spare map
eco1-check-spares: $(ECO1_FINAL)
	CHECK_DB=$(ECO1_FINAL) CHECK_SETTINGS=flow/config.mk CHECK_SPARE_MAP=$(ECO1_SPARE_MAP) \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl

# The same check with the map's first used spare left out, which must fail on that spare
eco1-check-spares-fault: $(ECO1_FINAL)
	mkdir -p $(ECO1_DIR)/faults
	head -n 1 $(ECO1_SPARE_MAP) > $(ECO1_DIR)/faults/spare_map.txt
	tail -n +3 $(ECO1_SPARE_MAP) >> $(ECO1_DIR)/faults/spare_map.txt
	left_out=$$(sed -n 2p $(ECO1_SPARE_MAP) | awk '{print $$1}'); \
	! CHECK_DB=$(ECO1_FINAL) CHECK_SETTINGS=flow/config.mk CHECK_SPARE_MAP=$(ECO1_DIR)/faults/spare_map.txt \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl > $(ECO1_DIR)/faults/check_spares.log; \
	cat $(ECO1_DIR)/faults/check_spares.log; \
	grep -q "^FAIL spare $$left_out/Y drives " $(ECO1_DIR)/faults/check_spares.log
	echo "check_spares failed on the used spare that the map leaves out as it should"

# Scan shift, four-state, physical report and bank slack on the ECO's database, each beside its bad input
eco1-scripts: $(ECO1_FINAL)
	$(ECO1_MAKE) scan-shift scan-shift-fault four-state four-state-fault physical-report physical-report-fault \
	  bank-slack bank-slack-fault

# Hand-off views of the ECO's database with both timing models checked, and the spare map beside them
eco1-handoff: $(ECO1_FINAL)
	$(ECO1_MAKE) handoff
	cp $(ECO1_SPARE_MAP) $(ECO1_DIR)/handoff/tl1_spare_map.txt
	echo "eco1-handoff: spare map copied to $(ECO1_DIR)/handoff/tl1_spare_map.txt"

# Layout picture with the used spares marked
eco1-pictures: $(ECO1_FINAL)
	SPARE_MAP=$(ECO1_SPARE_MAP) LEFS="$(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)" $(PYTHON_EXE) scripts/layout_picture.py \
	  $(ECO1_DIR)/final/tl1_final.def $(ECO1_DIR)/final/layout.png

# Sign-off's M4.S.2 markers on the ECO's layout, each of which must lie on a pin gap inside a macro abstract
eco1-macro-pin-gaps: $(ECO1_FINAL)
	$(MAKE) --no-print-directory check-macro-pin-gaps MACRO_GAP_REPORT=build/signoff/tl1_eco1/drc/violations.txt \
	  MACRO_GAP_DB=$(ECO1_FINAL)
