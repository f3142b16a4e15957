# -----------------------------------------------------------------------------
# rqp_slice_shift.sdc : slice constraints, scan shift mode
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------
set period 10000
set budget_mode shift
create_clock -name clk -period $period [get_ports clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift mode: scan_en held high selects every scan input and opens the
# clock gates through their test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/rqp_slice_common.sdc
