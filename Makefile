# OLONGAPO-TL1 build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Every target builds level tl1_1250 unless LEVEL=tl1 is given, in build/LEVEL

THREADS ?= 8
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

.PHONY: help ci function bench mutants early early-synth check-floorplan check-floorplan-fault check-flow-faults check-macro-clocks-fault signoff model

help:
	@echo "make ci          the CI run: lock of both grades, design, bench, coverage, mutants, flow to placement, early sign-off of both grades,"
	@echo "                 the floorplan check, the flow's checks on bad inputs and the placed netlist's simulations"
	@echo "make bench       lock, design and bench checks of signoff"
	@echo "make synth | floorplan | place | cts | groute | route | slew | reroute | recover | eco | final    flow stages, to the GDS"
	@echo "make check-recover-fault    the leakage recovery's guard check on a planted swap"
	@echo "make recover-offset | recover-report    the recovery's timer against sign-off's, and sign-off's estimate of its saving"
	@echo "make signoff     the flow to GDS, a whole signoff run and the project's own scripts on the final database"
	@echo "make scan-shift  shift a stream through all 16 scan chains of the final netlist"
	@echo "make four-state  the four-state reset simulation of the final netlist in Icarus"
	@echo "make early | early-synth    early sign-off of the placed database or of the synthesized netlist"
	@echo "make check-floorplan    outline, macros, pins, scan chains and spare groups on the placed database"
	@echo "make physical-report | bank-slack    utilization, clocks and Vt mix, and each bank's slack and clock arrivals"
	@echo "make handoff     the hand-off views of the final database, with the timing models checked"
	@echo "make pictures    the layout picture with the spare groups, and the last route's violations over it"
	@echo "make model       the Murphi models (outside CI)"

# Function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench/$(LEVEL)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants/$(LEVEL)

# The function checks that CI runs
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function/$(LEVEL)

# CI
ci:
	scripts/ci.sh

# Whole sign-off: the flow to GDS, signoff and the project's own scripts
signoff:
	scripts/signoff_run.sh

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_OUT) --out build/signoff/early/$(LEVEL)

# Constraints on the synthesized netlist, for a level that CI does not place
early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_OUT) --out build/signoff/early-synth/$(LEVEL)

# Floorplan and scan targets on the placed database
CHECK_FLOORPLAN = CHECK_DB=$(1) CHECK_SETTINGS=$(2) CHECK_SYNTH=$(SYNTH_OUT) \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place
	$(call CHECK_FLOORPLAN,$(PLACE_OUT),flow/config.mk)

# The same check on a database with a turned bank, a moved pin, a cell in a pin channel, a bank clock gate off
# its site and a spare group removed, and settings with a higher routing layer and a wider core than the frozen
# outline
check-floorplan-fault: place
	openroad -no_init -no_splash -exit tests/cases/floorplan_fault.tcl
	! $(call CHECK_FLOORPLAN,build/ci/floorplan_fault.odb,"tests/cases/floorplan_fault_settings.mk flow/config.mk") \
	  > build/ci/floorplan_fault.txt
	grep -q "bank 3 has orientation" build/ci/floorplan_fault.txt
	grep -q "pin tex_valid is on side" build/ci/floorplan_fault.txt
	grep -q "top routing layer is not M7" build/ci/floorplan_fault.txt
	grep -q "stands in the pin channel between banks 0 and 1" build/ci/floorplan_fault.txt
	grep -q "core width 247.32 um, the frozen outline.s is 250.00 um" build/ci/floorplan_fault.txt
	grep -q "31 spare groups, expected 32" build/ci/floorplan_fault.txt
	grep -q "bank 4 clock gate .* stands off its reserved site" build/ci/floorplan_fault.txt
	echo "check-floorplan failed on the bad input as it should"

# The SRAM clock report of the clock tree stage on a bank gate whose test enable is held and one whose enable
# check is disabled, each of which must fail
check-macro-clocks-fault: cts
	$(OPENROAD) tests/cases/macro_clocks_fault.tcl

# The flow's own checks on an unmatched constraint, an unconstrained output, overlapping macros and a loose supply pin
check-flow-faults: place
	mkdir -p build/ci
	$(OPENROAD) tests/cases/flow_faults.tcl

include flow/flow.mk
include flow/scan_shift.mk
include flow/four_state.mk
include flow/ci_netlist.mk
include flow/reports.mk
include flow/handoff.mk
include model/model.mk

# Equivalence of the RTL with that of a base commit, for a change that moves no register
EQUIV_BASE ?= HEAD
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_RUN = EQUIV_BASE_DIR=$(EQUIV_DIR)/base EQUIV_GATE_DIR=$(1) yosys -q -l $(2) -c scripts/equiv.tcl

.PHONY: equiv equiv-fault

equiv:
	rm -rf $(EQUIV_DIR)/base
	mkdir -p $(EQUIV_DIR)/base
	git archive $(EQUIV_BASE) rtl | tar -x -C $(EQUIV_DIR)/base
	$(call EQUIV_RUN,.,$(EQUIV_DIR)/equiv.log)
	grep "^Found .* \$$equiv cells\|proven and" $(EQUIV_DIR)/equiv.log | tail -2

# The same check on a copy whose prefetch victim takes the loaded row's pinned flag for the held row's, which must fail
equiv-fault: equiv
	rm -rf $(EQUIV_DIR)/fault
	mkdir -p $(EQUIV_DIR)/fault
	cp -r rtl $(EQUIV_DIR)/fault/
	sed -i 's/(use_held ? prefetch_pinned_held : prefetch_pinned_loaded)/(use_held ? prefetch_pinned_loaded : prefetch_pinned_held)/' \
	  $(EQUIV_DIR)/fault/rtl/tl1_pfctl.sv
	! cmp -s rtl/tl1_pfctl.sv $(EQUIV_DIR)/fault/rtl/tl1_pfctl.sv
	! $(call EQUIV_RUN,$(EQUIV_DIR)/fault,$(EQUIV_DIR)/fault.log) > $(EQUIV_DIR)/fault_run.log 2>&1
	grep "unproven" $(EQUIV_DIR)/fault.log | tail -1
	echo "equiv failed on the swapped pinned flag as it should"
