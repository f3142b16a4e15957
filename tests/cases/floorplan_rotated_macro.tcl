# -----------------------------------------------------------------------------
# floorplan_rotated_macro.tcl : bad floorplan the check must refuse
# -----------------------------------------------------------------------------

# A queue-state macro turned by 90 degrees, which the process forbids, and
# the clock pin moved to the north edge.
set block [ord::get_db_block]
set macro [$block findInst u_state0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM

foreach pin [[$block findBTerm clk] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    set top [[$block getDieArea] yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x0 [expr {$top - $height}] $x1 $top
}
