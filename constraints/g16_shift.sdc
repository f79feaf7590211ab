# Bergelmir-WP 16 Gb/s grade scan shift mode

# Times in ps, capacitance in fF

# Read the A0 shift mode
source constraints/shift.sdc

# L2 clock hold uncertainty
# The shift paths on l2_clk take the functional mode's 10 ps of hold uncertainty.
set_clock_uncertainty -hold 10 [get_clocks l2_clk]
