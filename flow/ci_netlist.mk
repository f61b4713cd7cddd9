# Netlist checks of CI on the placed database

CI_DIR ?= build/ci
CI_SCAN_BUILD_SECONDS := 300

.PHONY: ci-scan-shift ci-four-state check-scan-netlist-fault check-reroute-filter

# Shift through all 16 chains of the placed netlist, then with the ends of chains 3 and 8 swapped.
# The placed netlist has no clock tree and no hold buffers, and a simulation without delays needs neither.
ci-scan-shift: place
	$(MAKE) --no-print-directory scan-shift scan-shift-fault SCAN_DB=$(PLACE_OUT) SCAN_DIR=$(CI_DIR)/scan \
	  SCAN_BUILD_SECONDS=$(CI_SCAN_BUILD_SECONDS)

# The four-state reset run on the placed netlist, then with the reset input behind s_axi_bvalid left open
ci-four-state: place
	$(MAKE) --no-print-directory four-state four-state-fault FOUR_STATE_DB=$(PLACE_OUT) \
	  FOUR_STATE_DIR=$(CI_DIR)/fourstate

# The chain trace of the netlist writer on a copy with one chain cut, which must fail
check-scan-netlist-fault: place
	rm -rf $(CI_DIR)/scan_cut
	mkdir -p $(CI_DIR)/scan_cut
	SCAN_DB=$(PLACE_OUT) SCAN_FAULT_DB=$(CI_DIR)/scan_cut/tl1_fault.odb \
	  openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) tests/cases/scan_cut_fault.tcl
	! SCAN_DB=$(CI_DIR)/scan_cut/tl1_fault.odb SCAN_NETLIST=$(CI_DIR)/scan_cut/tl1.v \
	  SCAN_CHAINS=$(CI_DIR)/scan_cut/scan_chains.svh \
	  openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) scripts/scan_netlist.tcl > $(CI_DIR)/scan_cut/scan_netlist.log
	grep "FAIL" $(CI_DIR)/scan_cut/scan_netlist.log
	grep -q "^scan_netlist: FAIL chain [0-9]*: [0-9]* flops, then 0 scan outputs$$" $(CI_DIR)/scan_cut/scan_netlist.log
	grep -q "^scan_netlist: FAIL [0-9]* of [0-9]* scan flops on the chains$$" $(CI_DIR)/scan_cut/scan_netlist.log
	test ! -e $(CI_DIR)/scan_cut/scan_chains.svh
	echo "scan_netlist failed on the cut chain as it should"

# The reroute stage's filter of supply markers inside an SRAM, loaded from flow/reroute.tcl, on planted markers.
# REROUTE_SCRIPT names another copy of the stage script to test.
check-reroute-filter: place
	mkdir -p $(CI_DIR)/reroute_filter
	REROUTE_FILTER_DB=$(PLACE_OUT) REROUTE_FILTER_DIR=$(CI_DIR)/reroute_filter \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/reroute_filter_fault.tcl \
	  | tee $(CI_DIR)/reroute_filter/reroute_filter.log
	tail -n 1 $(CI_DIR)/reroute_filter/reroute_filter.log | grep -q "^reroute_filter: PASS"
