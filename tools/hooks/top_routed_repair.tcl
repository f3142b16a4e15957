# -----------------------------------------------------------------------------
# top_routed_repair.tcl : laypnr repair of the top on extracted wires
# -----------------------------------------------------------------------------

# Sourced by the top's route script after detailed routing, with its
# setup_margin, hold_margin, rules_file and build set, and after the repair
# settings that give top_hold_options.
set_extraction_rules_file $rules_file
repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -hold_args    $top_hold_options \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args   [list -output_drc $build/route_drc.rpt]
