# Release 1.2 functional change (tl1_eco1) on a copy of release 1.1's sources

ECO1_DIR ?= build/tl1_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/tl1_eco1.patch
ECO1_CONFIG := signoff/tl1_eco1.toml
ECO1_SYNTH_OUT := $(ECO1_DIR)/synth/tl1_synth.v
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

.PHONY: eco1-source eco1-synth eco1-bench eco1-function eco1-source-fault

# Copy the frozen sources and apply the patch, which must apply exactly: no fuzz, no offset, no reject
eco1-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb sim design.json $(ECO1_SRC)/
	patch -p1 -d $(ECO1_SRC) --fuzz=0 --batch --no-backup-if-mismatch -r - < $(ECO1_PATCH) > $(ECO1_DIR)/patch.log \
	  || { cat $(ECO1_DIR)/patch.log; echo "eco1-source: FAILED, $(ECO1_PATCH) does not apply to the frozen sources" >&2; exit 1; }
	cat $(ECO1_DIR)/patch.log
	if grep -q -i 'hunk\|offset\|fuzz' $(ECO1_DIR)/patch.log; then \
	  echo "eco1-source: FAILED, $(ECO1_PATCH) applies only with offsets or fuzz" >&2; exit 1; fi
	@echo "eco1-source: $(ECO1_PATCH) applied cleanly to $(ECO1_SRC)"

# Synthesis of the patched copy, rerun only when the content of its inputs or settings changes
$(ECO1_DIR)/synth/inputs.sha256: eco1-source FORCE
	@$(call stamp,$@,$(ECO1_RTL_FILES) flow/synth.tcl,SYNTH_LIBS MACRO_LIBS FLOP_LIB $(filter-out RTL_FILES,$(SYNTH_SETTINGS)) ECO1_RTL_FILES)

$(ECO1_SYNTH_OUT): $(ECO1_DIR)/synth/inputs.sha256
	@echo "eco1-synth: $(words $(ECO1_RTL_FILES)) RTL files into $@"
	BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)" TMPDIR=/tmp yosys -q -l $(ECO1_DIR)/synth/synth.log -c flow/synth.tcl

eco1-synth: $(ECO1_SYNTH_OUT)

# Function checks of the patched copy
eco1-bench: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/tl1_eco1_bench

eco1-function: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tl1_eco1_function

# The copy with a patch whose one context line no longer matches the frozen stride table, which must fail
eco1-source-fault:
	mkdir -p build/ci/eco1_fault
	sed '0,/^\( *logic \[17:0\]  *\)sum_offset;$$/s//\1sum_offset_renamed;/' $(ECO1_PATCH) > build/ci/eco1_fault/bad.patch
	! cmp -s $(ECO1_PATCH) build/ci/eco1_fault/bad.patch
	! $(MAKE) --no-print-directory eco1-source ECO1_DIR=build/ci/eco1_fault ECO1_PATCH=build/ci/eco1_fault/bad.patch \
	  > build/ci/eco1_fault/source.log 2>&1
	cat build/ci/eco1_fault/source.log
	grep -q "eco1-source: FAILED, build/ci/eco1_fault/bad.patch does not apply" build/ci/eco1_fault/source.log
	echo "eco1-source failed on the patch with a changed context line as it should"
