# Hand-off views of tl1

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_FILES := tl1_final.gds tl1_final.lef tl1_final.v tl1_final.spef

.PHONY: handoff

# Collect the layout, abstract, scan netlist, parasitics and both modes' constraints
handoff: $(FINAL_OUT)
	mkdir -p $(HANDOFF_DIR)
	for file in $(HANDOFF_FILES); do cp $(BUILD_DIR)/final/$$file $(HANDOFF_DIR)/$${file/_final/}; done
	cp $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
