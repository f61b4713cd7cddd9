# Level tl1, the 1.125 GHz grade

export CLOCK_PERIOD_PS := 889
export DESIGN_FILE := design.json
export SDC_CLOCKS := constraints/tl1_clocks.sdc
