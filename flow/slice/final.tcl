# -----------------------------------------------------------------------------
# final.tcl : slice timing on extracted wires, both corners
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

read_corners slow fast
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func

set_extraction_rules_file $rules_file
extract_parasitics -for_timing -ext_model_file $rules_file

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
    puts [format "mean clock arrival %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# ------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew capacitance fanout} > $build/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew capacitance fanout} > $build/final_hold_$corner.rpt
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_min_period -scale_port_delays

# ------------------------------------------------------------------
# Area
# ------------------------------------------------------------------
report_design_area
