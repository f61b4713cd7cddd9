# Physical design flow for tl1 and tl1_1250

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_TCL := flow/common.tcl
SYNTH_OUT := $(BUILD_DIR)/synth/tl1_synth.v
FLOORPLAN_OUT := $(BUILD_DIR)/floorplan/tl1_floorplan.odb
PLACE_OUT := $(BUILD_DIR)/place/tl1_place.odb
CTS_OUT := $(BUILD_DIR)/cts/tl1_cts.odb
GROUTE_OUT := $(BUILD_DIR)/groute/tl1_groute.odb
ROUTE_OUT := $(BUILD_DIR)/route/tl1_route.odb
SLEW_OUT := $(BUILD_DIR)/slew/tl1_slew.odb
REROUTE_OUT := $(BUILD_DIR)/reroute/tl1_reroute.odb
RECOVER_OUT := $(BUILD_DIR)/recover/tl1_recover.odb
ECO_OUT := $(BUILD_DIR)/eco/tl1_eco.odb
FINAL_OUT := $(BUILD_DIR)/final/tl1_final.odb
FINAL_SOURCE_OUT := $(BUILD_DIR)/$(FINAL_SOURCE)/tl1_$(FINAL_SOURCE).odb

.PHONY: synth floorplan place cts groute route slew reroute recover eco final flow-clean check-eco-fault check-eco-agreement-fault check-recover-fault recover-offset recover-report eco-offset FORCE

synth: $(SYNTH_OUT)
floorplan: $(FLOORPLAN_OUT)
place: $(PLACE_OUT)
cts: $(CTS_OUT)
groute: $(GROUTE_OUT)
route: $(ROUTE_OUT)
slew: $(SLEW_OUT)
reroute: $(REROUTE_OUT)
recover: $(RECOVER_OUT)
eco: $(ECO_OUT)
final: $(FINAL_OUT)

# Rewrite a stage's stamp only when the content of its inputs or the values of its settings change.
# Make then compares the stamp's date, so a stage reruns on a real change and never on a touch.
define stamp
mkdir -p $(dir $(1))
{ sha256sum $(2); printf '%s\n' $(foreach setting,$(3),'$(setting)=$($(setting))'); } >$(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	@$(call stamp,$@,$(RTL_FILES) flow/synth.tcl,SYNTH_LIBS MACRO_LIBS FLOP_LIB $(SYNTH_SETTINGS))

$(BUILD_DIR)/floorplan/inputs.sha256: FORCE
	@$(call stamp,$@,$(SYNTH_OUT) $(FLOW_TCL) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(SDC_FUNC),PLACE_LIBS MACRO_LIBS TECH_LEF STD_LEFS MACRO_LEFS $(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/place/inputs.sha256: FORCE
	@$(call stamp,$@,$(FLOORPLAN_OUT) $(FLOW_TCL) flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FUNC),$(PLACE_SETTINGS))

$(BUILD_DIR)/cts/inputs.sha256: FORCE
	@$(call stamp,$@,$(PLACE_OUT) $(FLOW_TCL) flow/cts.tcl flow/clock.tcl flow/hold.tcl $(SDC_FUNC),$(CTS_SETTINGS))

$(BUILD_DIR)/groute/inputs.sha256: FORCE
	@$(call stamp,$@,$(CTS_OUT) $(FLOW_TCL) flow/groute.tcl flow/hold.tcl $(SDC_FUNC),$(GROUTE_SETTINGS))

$(BUILD_DIR)/route/inputs.sha256: FORCE
	@$(call stamp,$@,$(GROUTE_OUT) $(FLOW_TCL) flow/route.tcl,$(ROUTE_SETTINGS))

$(BUILD_DIR)/slew/inputs.sha256: FORCE
	@$(call stamp,$@,$(ROUTE_OUT) $(FLOW_TCL) flow/slew.tcl flow/hold.tcl flow/clock.tcl flow/clock_repair.tcl flow/detail.tcl $(SDC_FUNC),$(SLEW_SETTINGS))

$(BUILD_DIR)/reroute/inputs.sha256: FORCE
	@$(call stamp,$@,$(SLEW_OUT) $(FLOW_TCL) flow/reroute.tcl flow/detail.tcl,$(REROUTE_SETTINGS))

$(BUILD_DIR)/recover/inputs.sha256: FORCE
	@$(call stamp,$@,$(REROUTE_OUT) $(FLOW_TCL) flow/recover.tcl flow/offset.tcl $(SDC_FUNC) $(SDC_SHIFT),$(RECOVER_SETTINGS))

$(BUILD_DIR)/eco/inputs.sha256: FORCE
	@$(call stamp,$@,$(RECOVER_OUT) $(FLOW_TCL) flow/eco.tcl flow/offset.tcl flow/hold.tcl flow/eco_$(ECO_MOVES).tcl flow/detail.tcl flow/clock.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ECO_SETTINGS))

$(BUILD_DIR)/final/inputs.sha256: FORCE
	@$(call stamp,$@,$(FINAL_SOURCE_OUT) $(FLOW_TCL) flow/final.tcl $(SDC_FUNC),$(FINAL_SETTINGS))

# Stages
$(SYNTH_OUT): $(BUILD_DIR)/synth/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files into $@"
	TMPDIR=/tmp yosys -q -l $(BUILD_DIR)/synth/synth.log -c flow/synth.tcl

$(FLOORPLAN_OUT): $(SYNTH_OUT) $(BUILD_DIR)/floorplan/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/floorplan/floorplan.log flow/floorplan.tcl

$(PLACE_OUT): $(FLOORPLAN_OUT) $(BUILD_DIR)/place/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/place/place.log flow/place.tcl

$(CTS_OUT): $(PLACE_OUT) $(BUILD_DIR)/cts/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/cts/cts.log flow/cts.tcl

# Global routing, repair and fill, saved so that detailed routing can start again from it
$(GROUTE_OUT): $(CTS_OUT) $(BUILD_DIR)/groute/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/groute/groute.log flow/groute.tcl

$(ROUTE_OUT): $(GROUTE_OUT) $(BUILD_DIR)/route/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/route/route.log flow/route.tcl
	awk '/DRT-0195\] Start/ {pass = $$4; sub(/[a-z]+$$/, "", pass)} /Number of violations =/ {print "pass " pass " violations " $$NF}' \
	  $(BUILD_DIR)/route/route.log | tr -d '.' | tee $(BUILD_DIR)/route/passes.txt

# Split the nets that the extracted route shows near the slew limit, and route the block again when any was split
$(SLEW_OUT): $(ROUTE_OUT) $(BUILD_DIR)/slew/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/slew/slew.log flow/slew.tcl
	{ cat $(BUILD_DIR)/slew/detailed_route_*.log 2>/dev/null || true; } | awk '/DRT-0195\] Start/ {pass = $$4; sub(/[a-z]+$$/, "", pass)} \
	  /Number of violations =/ {print "pass " pass " violations " $$NF}' | tr -d '.' | tee $(BUILD_DIR)/slew/passes.txt

# A check of the whole route with the router's rules, and a new route of the nets under its markers
$(REROUTE_OUT): $(SLEW_OUT) $(BUILD_DIR)/reroute/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/reroute/reroute.log flow/reroute.tcl

# Threshold-voltage steps up on the cells that keep the setup guard, on the checked route
$(RECOVER_OUT): $(REROUTE_OUT) $(BUILD_DIR)/recover/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/recover/recover.log flow/recover.tcl

# A signed-off run, by default this build folder's, whose final database and sign-off the recovery is measured on
RECOVER_REFERENCE_RUN ?= $(patsubst %/,%,$(dir $(BUILD_DIR)))

# The flow's setup slack against sign-off's on that run's final database, for RECOVER_TIMER_OFFSET_PS
recover-offset:
	mkdir -p $(BUILD_DIR)/recover_offset/final
	ln -sfn $(abspath $(RECOVER_REFERENCE_RUN))/$(LEVEL)/final/tl1_final.odb $(BUILD_DIR)/recover_offset/final/tl1_final.odb
	BUILD_DIR=$(BUILD_DIR)/recover_offset RECOVER_SOURCE=final RECOVER_OFFSET_FACTS="slow $(RECOVER_REFERENCE_RUN)/signoff/$(LEVEL)/timing/func/SS/sta.tsv shift_slow $(RECOVER_REFERENCE_RUN)/signoff/$(LEVEL)/timing/shift/SS/sta.tsv" \
	  $(OPENROAD) -log $(BUILD_DIR)/recover_offset/offset.log flow/recover.tcl

# Sign-off's estimate of the recovery's leakage saving, from the SS Liberty and the power table of a sign-off run
# on the database that the stage started from, which a build without the stage gives
recover-report:
	tclsh scripts/recover_report.tcl $(BUILD_DIR)/recover/swaps.tsv $(RECOVER_REFERENCE_RUN)/signoff/$(LEVEL)/power/instances.tsv \
	  $(BUILD_DIR)/recover/signoff_leakage.tsv $(foreach vt,SLVT LVT RVT,$(call vt_libs,$(vt),SS))

# The recovery's check on a planted swap that crosses the guard, run on the routed database in a folder of its own
check-recover-fault: $(REROUTE_OUT)
	mkdir -p $(BUILD_DIR)/recover_fault/reroute
	ln -sfn $(abspath $(REROUTE_OUT)) $(BUILD_DIR)/recover_fault/reroute/tl1_reroute.odb
	BUILD_DIR=$(BUILD_DIR)/recover_fault RECOVER_FAULT_FILE=tests/cases/recover_fault.tcl $(OPENROAD) flow/recover.tcl \
	  > $(BUILD_DIR)/recover_fault/recover.log 2>&1
	grep -q "recover_fault: the check refused the planted swap" $(BUILD_DIR)/recover_fault/recover.log
	echo "the recovery's check refused the planted swap as it should"

# The timing ECO on the recovered route is a stage of its own, which the final stage reads when FINAL_SOURCE is eco
$(ECO_OUT): $(RECOVER_OUT) $(BUILD_DIR)/eco/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/eco/eco.log flow/eco.tcl

# The swap ECO's check on a planted resize, run on the recovered database in a folder of its own
check-eco-fault: $(RECOVER_OUT)
	mkdir -p $(BUILD_DIR)/eco_fault/recover
	ln -sfn $(abspath $(RECOVER_OUT)) $(BUILD_DIR)/eco_fault/recover/tl1_recover.odb
	ln -sfn $(abspath $(BUILD_DIR)/recover/endpoints_slow.tsv) $(BUILD_DIR)/eco_fault/recover/endpoints_slow.tsv
	! BUILD_DIR=$(BUILD_DIR)/eco_fault ECO_MOVES_FILE=tests/cases/eco_fault_moves.tcl $(OPENROAD) flow/eco.tcl \
	  > $(BUILD_DIR)/eco_fault/eco.log 2>&1
	grep -q "not a threshold-voltage twin" $(BUILD_DIR)/eco_fault/eco.log
	echo "the swap ECO's check failed on the planted resize as it should"

# The ECO stage's timer against sign-off's on this build's final database, within ECO_TIMER_AGREEMENT_PS at SS
eco-offset:
	mkdir -p $(BUILD_DIR)/eco_offset/final
	ln -sfn $(abspath $(FINAL_OUT)) $(BUILD_DIR)/eco_offset/final/tl1_final.odb
	BUILD_DIR=$(BUILD_DIR)/eco_offset ECO_SOURCE=final ECO_OFFSET_FACTS=$(RECOVER_REFERENCE_RUN)/signoff/$(LEVEL)/timing/func/SS/sta.tsv \
	  $(OPENROAD) -log $(BUILD_DIR)/eco_offset/offset.log flow/eco.tcl

# The ECO stage's agreement check on the recovery's endpoints with 5 ps added to each, which must stop the stage
check-eco-agreement-fault: $(RECOVER_OUT)
	mkdir -p $(BUILD_DIR)/eco_agreement_fault/recover
	ln -sfn $(abspath $(RECOVER_OUT)) $(BUILD_DIR)/eco_agreement_fault/recover/tl1_recover.odb
	awk -F '\t' -v OFS='\t' 'NR > 1 {$$2 += 5} {print}' $(BUILD_DIR)/recover/endpoints_slow.tsv \
	  > $(BUILD_DIR)/eco_agreement_fault/recover/endpoints_slow.tsv
	! BUILD_DIR=$(BUILD_DIR)/eco_agreement_fault $(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/eco_agreement_fault/eco.log 2>&1
	grep "differs from the recovery stage's by up to" $(BUILD_DIR)/eco_agreement_fault/eco.log
	echo "the ECO stage stopped on the shifted endpoints as it should"

$(FINAL_OUT): $(FINAL_SOURCE_OUT) $(BUILD_DIR)/final/inputs.sha256
	$(OPENROAD) -log $(BUILD_DIR)/final/final.log flow/final.tcl

flow-clean:
	rm -rf $(BUILD_DIR)
