# -----------------------------------------------------------------------------
# rqp_slice_common.sdc : slice margins, derates and port budgets
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Core clock margins
# ------------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------
# Boundary electrical
# ------------------------------------------------------------------
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# First budget: the spine takes 60% of the period on every data port and the
# slice 40%. The rebudget from flat timing replaces these figures.
set budget_share 0.60
set port_delay   [expr {$budget_share * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_delay $inputs
set_input_delay  {*}$outside -min 0           $inputs
set_output_delay {*}$outside -max $port_delay $outputs
set_output_delay {*}$outside -min 0           $outputs
