# tl1 clock periods

# Periods of the 1.125 GHz grade in ps, read before the mode's constraints
set core_period 889
set axi_period 1778
