# 1 GHz revision, read after each level's functional constraints

# 3% of the 1,000 ps period, which the revision's limits ask for. The functional
# constraints give the same 30.0 ps at this period; it is set here so that the
# revision's constraints state their own figure.
set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
