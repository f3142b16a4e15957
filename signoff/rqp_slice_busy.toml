# rqp_slice_busy: slice power while it takes 64-byte packets at full rate

# The workload's first phase sends 384 back-to-back 64-byte packets to queue
# 70, which u_slice0 serves, and the top accepts one a cycle from bench cycle
# 1116 to 1499. Bench cycle N is counted at the rising clk edge at N - 0.5 ns,
# and a slice works on a beat from cycle N + 2 to N + 7, so the window keeps
# several cycles clear at each end and holds 360 whole cycles.
include = ["signoff/rqp_slice.toml"]
name    = "rqp_slice_busy"

[power]
from_ns = 1130
to_ns   = 1490
