# Level tl1_1250, the 1.25 GHz grade

export CLOCK_PERIOD_PS := 800
export DESIGN_FILE := designs/tl1_1250.json
export SDC_CLOCKS := constraints/tl1_1250_clocks.sdc
