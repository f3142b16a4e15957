# -----------------------------------------------------------------------------
# slice_models.tcl : derates off the slice budget models
# -----------------------------------------------------------------------------

# The repair steps time the slices through budget models, whose arcs are the
# port budgets themselves, so the constraints' derates stay off them. Sourced
# after each read of the constraints.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */rqp_slice]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */rqp_slice]
