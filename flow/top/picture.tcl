# -----------------------------------------------------------------------------
# picture.tcl : layout picture of the top from its DEF
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the placement and the signal wires
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
