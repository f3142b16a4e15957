# -----------------------------------------------------------------------------
# rqp_slice_func.sdc : slice constraints, functional mode
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------
set period 1000
set budget_mode func
create_clock -name clk -period $period [get_ports clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Sign-off sets scan_enable and holds scan_en low, as it is outside test. The
# flow leaves it unset and scan_en free, so that hold is also repaired on the
# shift paths that share the scan multiplexers with functional ones.
if {[info exists ::scan_enable]} { set_case_analysis $::scan_enable [get_ports scan_en] }

source constraints/rqp_slice_common.sdc
