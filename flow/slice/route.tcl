# -----------------------------------------------------------------------------
# route.tcl : slice global and detailed routing, fill and checks
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

read_corners slow fast
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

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
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt

# ------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------
# The repair is the router's own step, given by the make rules. A session
# without it stops, so that no layout is saved unrepaired.
source $::env(ROUTED_REPAIR_SCRIPT)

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
