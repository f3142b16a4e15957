# -----------------------------------------------------------------------------
# routed_repair.tcl : laypnr repair on extracted wires
# -----------------------------------------------------------------------------

# Sourced by a route script after detailed routing, with its setup_margin,
# hold_margin, rules_file and build set.
set_extraction_rules_file $rules_file
repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args   [list -output_drc $build/route_drc.rpt]
