# rqp_top: the specification's limits for the top level with four slices

kind = "block"
kit = "asap7"
cells = 27500                      # planned size of the top's own logic, corrected from 15,000 at first synthesis

[timing]
max_delay_ns = 1.0                 # longest bound on a crossing or an asynchronous input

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

[[timing.clock]]
name = "pclk"                      # APB clock, asynchronous to clk
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"                      # ingress stream, both directions
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"                    # descriptor port, both directions
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hw_*"                      # host write, both directions
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"                     # completion, both directions
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"                     # APB on pclk
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"                    # scan ports, against the clock of their chain
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                         # functional ports during scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                         # clocks and resets
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% per rail; each slice holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "bench_ingress_permille"          # beats accepted per 1000 cycles, 64-byte packets to one queue
min = 1000

[[goal]]
figure = "bench_ingress_permille_many_queues"  # beats accepted per 1000 cycles, 64-byte packets spread over many queues of one slice
min = 1000

[[goal]]
figure = "bench_max_first_write_latency"   # cycles from start beat accepted to first host write, no contention
max = 12

[[goal]]
figure = "die_area_um2"            # die at RTL freeze, 320.22 x 268.11 um: four slice outlines around the spine
max = 85855
