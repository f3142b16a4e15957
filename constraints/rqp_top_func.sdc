# -----------------------------------------------------------------------------
# rqp_top_func.sdc : top constraints, functional mode
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Sign-off sets scan_enable and holds scan_en low, as it is outside test. The
# flow leaves it unset and scan_en free, so that hold is also repaired on the
# shift paths that share the scan multiplexers with functional ones.
if {[info exists ::scan_enable]} { set_case_analysis $::scan_enable [get_ports scan_en] }

source constraints/rqp_top_common.sdc

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Interface    clock   budget  ports
port_budget    clk     450     {in_*}
port_budget    clk     550     {desc_*}
port_budget    clk     500     {hw_*}
port_budget    clk     400     {cpl_*}
port_budget    pclk    4000    {apb_*}
port_budget    clk     400     $core_scan_ports
port_budget    pclk    4000    $apb_scan_ports
