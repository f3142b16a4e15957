# -----------------------------------------------------------------------------
# abstract.tcl : abstract, netlist and constraints of one level
# -----------------------------------------------------------------------------

source flow/$::env(FLOW_LEVEL)/settings.tcl

set views $::env(VIEW_DIR)

read_corners slow
read_db $build/final.odb

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $filler_cells $views/$design.v

# ------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
write_sdc -mode func $views/$design.sdc

# The shift mode is only written, never timed here, so the timer's warning
# that it has no scene is expected.
read_sdc -mode shift $::env(VIEW_SHIFT_SDC)
write_sdc -mode shift $views/${design}_shift.sdc
