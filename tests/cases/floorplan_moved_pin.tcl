# -----------------------------------------------------------------------------
# floorplan_moved_pin.tcl : one slice pin moved off its frozen place
# -----------------------------------------------------------------------------

set term [[ord::get_db_block] findBTerm {in_valid}]
foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [expr {[$box xMin] + 2000}]
        set y0 [$box yMin]
        set x1 [expr {[$box xMax] + 2000}]
        set y1 [$box yMax]
    }
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
}
