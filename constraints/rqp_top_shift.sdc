# -----------------------------------------------------------------------------
# rqp_top_shift.sdc : top constraints, scan shift mode
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift mode: scan_en held high selects every scan input and opens the
# clock gates through their test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/rqp_top_common.sdc

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Every port takes 40% of the shift period outside the top.
# Interface    clock   budget  ports
port_budget    clk     4000    {in_* desc_* hw_* cpl_*}
port_budget    pclk    4000    {apb_*}
port_budget    clk     4000    $core_scan_ports
port_budget    pclk    4000    $apb_scan_ports
