# -----------------------------------------------------------------------------
# route.tcl : top global and detailed routing, fill and checks
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

read_corners slow fast
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/top/slice_models.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Estimates foretell extraction. By the wire values alone, the clock's spread
# read 66 ps at global route where the routed tree had 36 ps, and hold was
# repaired against it.
set_extraction_rules_file $rules_file

# Router settings for the repair steps, where the make rules give them
if {[info exists ::env(FLOW_REPAIR_SETTINGS)]} {
    source $::env(FLOW_REPAIR_SETTINGS)
}

set_dont_use [concat $dont_use_cells SDFL*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
# A quarter of every layer is held back for pin access and vias in detailed
# routing. The route stops on any overflow left after its own iterations.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $build/route_congestion.rpt

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------
# Setup is repaired with scan_en held low, as after the clock tree. Hold is
# repaired here first, with scan_en free, as the shift paths switch it.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$top_hold_options
set_dont_use $hold_cells

detailed_placement
global_route -end_incremental

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/global_paths.rpt
write_db $build/global.odb

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt

# ------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------
# scan_en stays held low for setup and hold together, which this repair does
# in one call. The scan inputs keep their hold checks with it held, so only
# its own port paths, which sign-off never times, go unrepaired. The repair is
# the router's own step, given by the make rules.
unset_dont_use $hold_cells
source $::env(ROUTED_REPAIR_SCRIPT)
set_dont_use $hold_cells

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
filler_placement $filler_cells
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
check_placement -verbose
source $::env(WIRING_CHECK_SCRIPT)
drt::check_drc -output_file $build/final_drc.rpt

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------
# The DEF is written before any extraction, which drops the router's patches.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $rules_file
write_spef $build/final.spef

# Functional timing as sign-off reads it, scan_en held low
foreach corner {slow fast} {
    puts "corner $corner"
    puts [format "mean register arrival %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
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
report_design_area

# Hold and limits with scan_en free, its port paths and tree included
unset_case_analysis [get_ports scan_en]
puts -nonewline "scan_en free: "
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
