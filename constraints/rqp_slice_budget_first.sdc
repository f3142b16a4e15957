# -----------------------------------------------------------------------------
# rqp_slice_budget_first.sdc : first slice port budgets, 60/40
# -----------------------------------------------------------------------------

# The spine takes 60% of the period at every port and the slice 40%. The
# flat rebudget replaced these figures; they stay for comparison.
set port_delay [expr {0.60 * $period}]

set_input_delay  {*}$outside -max $port_delay [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0           [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0           [all_outputs]
