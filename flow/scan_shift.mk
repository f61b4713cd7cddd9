# Scan shift simulation of the netlist

SCAN_DB ?= $(FINAL_OUT)
SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_THREADS ?= 4
SCAN_BUILD_SECONDS ?= 1800
SCAN_RUN_SECONDS ?= 300
SCAN_MODELS := sim/$(DATA_MACRO).sv sim/$(TAG_MACRO).sv

.PHONY: scan-shift scan-shift-fault

# Write the netlist and chain lengths of database $(1) into folder $(2), model its cells and build the bench there.
# The cell models come from the Liberty files that placement reads, because the kit's Verilog models hold one threshold voltage only.
define scan_shift_build
mkdir -p $(2)
SCAN_DB=$(1) SCAN_NETLIST=$(2)/tl1.v SCAN_CHAINS=$(2)/scan_chains.svh \
  openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) -log $(2)/scan_netlist.log scripts/scan_netlist.tcl
python3 scripts/cell_models.py --netlist $(2)/tl1.v --output $(2)/cells.v $(foreach model,$(SCAN_MODELS),--skip $(model)) \
  $(FINAL_LIBS) | tee $(2)/cell_models.log
echo "scan-shift: building the bench in $(2)"
timeout $(SCAN_BUILD_SECONDS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(SCAN_THREADS) --build-jobs $(SCAN_THREADS) --top-module scan_shift_tb --Mdir $(2)/obj -o scan_shift \
  +incdir+$(2) $(2)/cells.v $(SCAN_MODELS) $(2)/tl1.v tests/cases/scan_shift_tb.sv > $(2)/build.log
endef

scan-shift: $(SCAN_DB)
	$(call scan_shift_build,$(SCAN_DB),$(SCAN_DIR))
	timeout $(SCAN_RUN_SECONDS) $(SCAN_DIR)/obj/scan_shift | tee $(SCAN_DIR)/scan_shift.log
	grep -q "^scan_shift: PASS" $(SCAN_DIR)/scan_shift.log

# The same simulation with the ends of chains 3 and 8 swapped, which must fail on those two chains alone
scan-shift-fault: $(SCAN_DB)
	mkdir -p $(SCAN_DIR)/fault
	SCAN_DB=$(SCAN_DB) SCAN_FAULT_DB=$(SCAN_DIR)/fault/tl1_fault.odb \
	  openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) tests/cases/scan_swap_fault.tcl
	$(call scan_shift_build,$(SCAN_DIR)/fault/tl1_fault.odb,$(SCAN_DIR)/fault)
	! timeout $(SCAN_RUN_SECONDS) $(SCAN_DIR)/fault/obj/scan_shift > $(SCAN_DIR)/fault/scan_shift.log
	cat $(SCAN_DIR)/fault/scan_shift.log
	grep -q "^chain 3: .*FAIL" $(SCAN_DIR)/fault/scan_shift.log
	grep -q "^chain 8: .*FAIL" $(SCAN_DIR)/fault/scan_shift.log
	grep -q "^scan_shift: FAIL 2 of 16 chains" $(SCAN_DIR)/fault/scan_shift.log
	echo "scan-shift failed on the swapped chains as it should"
