# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins, and for a routed layout the signal and clock wires without the grid
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set options {}
foreach {control visible} [list \
    Layers/* $routed Nets/* $routed Nets/Power false Nets/Ground false Instances/* true] {
    lappend options -display_option [list $control $visible]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
