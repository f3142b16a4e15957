# -----------------------------------------------------------------------------
# abstract.tcl : slice abstract, netlist and constraints for the top
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

set views $::env(VIEW_DIR)

read_corners slow
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $filler_cells $views/$design.v
write_sdc $views/$design.sdc
