# 850 MHz revision, read after each level's functional constraints

# The setup uncertainty keeps the base revision's 36.6 ps, which the limits set
# for both revisions. 3% of the 1,176 ps period would give 35.3 ps.
set_clock_uncertainty -setup 36.6 [get_clocks clk_core]
