# -----------------------------------------------------------------------------
# picture.tcl : layout picture of the placed top
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/placed.def

# Supply straps would hide the placement
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
