# =============================================================================
# picture_routed.tcl: layout picture of a routed DEF
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PICTURE_DEF)

# Signal and clock wires are drawn over the cells. The supply grid and the
# fillers would cover everything, so they are left out.
save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_PNG)
