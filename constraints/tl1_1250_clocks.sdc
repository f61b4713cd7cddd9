# tl1_1250 clock periods

# Periods of the 1.25 GHz grade in ps, read before the mode's constraints
set core_period 800
set axi_period 1600
