# Bergelmir-WP 16 Gb/s grade functional mode

# Times in ps, capacitance in fF

# Read the A0 functional mode at the grade's L2 clock
# l2_clk runs at 1.000 GHz with 10 ps of hold uncertainty; setup keeps 35 ps and cfg_clk keeps A0's.
# The port delays stay A0's in ps, and the scan ports take half the new period, 500 ps.
set l2_period 1000
set l2_hold_uncertainty 10
source constraints/func.sdc
unset l2_period l2_hold_uncertainty

# Keep the transition limit at 150 ps
# The grade's 100 ps limit is on data nets only, as in B0: a design limit of 100 ps would also bind
# the clock tree's pins. The flow repairs data nets to 100 ps, and the data-net transition check
# measures them.
