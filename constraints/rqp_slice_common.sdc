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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Every delay counts from the slice's mean register clock arrival. The table
# comes from flat timing of the top with its four slices; the first budgets
# are kept for comparison and taken when slice_budget is first.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {[info exists ::slice_budget] && $::slice_budget eq "first"} {
    source constraints/rqp_slice_budget_first.sdc
} else {
    source constraints/rqp_slice_budget.sdc
    foreach {name direction func_min func_max shift_min shift_max} $port_budgets {
        set ports [get_ports $name]
        set min [expr {$budget_mode eq "func" ? $func_min : $shift_min}]
        set max [expr {$budget_mode eq "func" ? $func_max : $shift_max}]
        if {$direction eq "input"} {
            set_input_delay  {*}$outside -min $min $ports
            set_input_delay  {*}$outside -max $max $ports
        } else {
            set_output_delay {*}$outside -min $min $ports
            set_output_delay {*}$outside -max $max $ports
        }
    }
}
