# -----------------------------------------------------------------------------
# flat_tight_margin.sdc : functional constraints with a 600 ps setup margin
# -----------------------------------------------------------------------------

source constraints/rqp_top_func.sdc

# Setup margin raised from 30 ps to 600 ps, which no path of the block meets
set_clock_uncertainty -setup 600 [get_clocks clk]
