# -----------------------------------------------------------------------------
# rqp_slice_func.sdc : slice constraints, functional mode
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------
set period 1000
create_clock -name clk -period $period [get_ports clk]

# scan_en stays free here, so that the flow also repairs hold on the shift
# paths that share the scan multiplexers with functional ones.

source constraints/rqp_slice_common.sdc
