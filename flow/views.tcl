# -----------------------------------------------------------------------------
# views.tcl : timing view and parasitics of one level and corner
# -----------------------------------------------------------------------------

source flow/$::env(FLOW_LEVEL)/settings.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

# One corner a session: with several loaded, the fast view took the slow
# clock-to-output and hid hold misses in the level above.
read_corners $corner
read_db $build/final.odb

# The level above drives these ports itself. A driving cell in the
# constraints would be counted into every arc of the view, so it is left out.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $sdc_func

set_extraction_rules_file $rules_file
extract_parasitics -for_timing -ext_model_file $rules_file
write_spef $views/${design}_$corner.spef

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
