# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed DEF
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [glob $platform/lef/fake*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the placement
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
