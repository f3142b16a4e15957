# rqp_slice: the specification's limits for the placement slice partition

kind = "block"
kit = "asap7"
cells = 22000                      # planned size of one slice, corrected from 26,000 at first synthesis

[timing]

[[timing.clock]]
name = "clk"                       # core clock, functional
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"                       # core clock during scan shift
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% per rail; the top holds 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "die_area_um2"            # slice outline at RTL freeze, 156.06 x 78.03 um: 2:1 at 53% starting utilization
max = 12178
