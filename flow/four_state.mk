# Four-state reset simulation of the netlist

FOUR_STATE_DB ?= $(FINAL_OUT)
FOUR_STATE_DIR ?= $(BUILD_DIR)/fourstate
FOUR_STATE_THREADS ?= 4
FOUR_STATE_SECONDS ?= 300
FOUR_STATE_MODELS := sim/$(DATA_MACRO).sv sim/$(TAG_MACRO).sv

.PHONY: four-state four-state-fault

# Write the netlist of database $(1) into folder $(2), model its cells and compile the bench there with Icarus.
# Icarus cannot read the RTL's assignment patterns, so the bench runs on the netlist that the scan shift also uses.
define four_state_build
mkdir -p $(2)
SCAN_DB=$(1) SCAN_NETLIST=$(2)/tl1.v SCAN_CHAINS=$(2)/scan_chains.svh timeout $(FOUR_STATE_SECONDS) \
  openroad -no_init -no_splash -exit -threads $(FOUR_STATE_THREADS) -log $(2)/scan_netlist.log scripts/scan_netlist.tcl
timeout $(FOUR_STATE_SECONDS) python3 scripts/cell_models.py --netlist $(2)/tl1.v --output $(2)/cells.v \
  $(foreach model,$(FOUR_STATE_MODELS),--skip $(model)) $(FINAL_LIBS) | tee $(2)/cell_models.log
echo "four-state: compiling the bench in $(2)"
timeout $(FOUR_STATE_SECONDS) iverilog -g2012 -o $(2)/four_state.vvp -s four_state_tb \
  $(2)/cells.v $(FOUR_STATE_MODELS) $(2)/tl1.v tests/cases/four_state_tb.sv 2>&1 | tee $(2)/build.log
endef

four-state: $(FOUR_STATE_DB)
	$(call four_state_build,$(FOUR_STATE_DB),$(FOUR_STATE_DIR))
	timeout $(FOUR_STATE_SECONDS) vvp -n $(FOUR_STATE_DIR)/four_state.vvp | tee $(FOUR_STATE_DIR)/four_state.log
	tail -n 1 $(FOUR_STATE_DIR)/four_state.log | grep -qx "four_state: PASS"

# The same simulation with the reset input of the logic before the s_axi_bvalid register left open.
# It must fail with s_axi_bvalid as the first unknown output. Later ones follow from it, because an unknown write
# response also leaves the write readys, and through them the registers and the core, unknown.
four-state-fault: $(FOUR_STATE_DB)
	mkdir -p $(FOUR_STATE_DIR)/fault
	FOUR_STATE_DB=$(FOUR_STATE_DB) FOUR_STATE_FAULT_DB=$(FOUR_STATE_DIR)/fault/tl1_fault.odb \
	  timeout $(FOUR_STATE_SECONDS) openroad -no_init -no_splash -exit -threads $(FOUR_STATE_THREADS) \
	  tests/cases/four_state_fault.tcl
	$(call four_state_build,$(FOUR_STATE_DIR)/fault/tl1_fault.odb,$(FOUR_STATE_DIR)/fault)
	timeout $(FOUR_STATE_SECONDS) vvp -n $(FOUR_STATE_DIR)/fault/four_state.vvp \
	  | tee $(FOUR_STATE_DIR)/fault/four_state.log
	grep -m 1 "^four_state: cycle .* unknown$$" $(FOUR_STATE_DIR)/fault/four_state.log | grep -q ": s_axi_bvalid unknown$$"
	tail -n 1 $(FOUR_STATE_DIR)/fault/four_state.log | grep -q "^four_state: FAIL [0-9]* unknown control outputs"
	echo "four-state failed on the open reset input behind s_axi_bvalid as it should"
