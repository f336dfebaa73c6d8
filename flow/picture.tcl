# Placement picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins alone
set options {}
foreach {control visible} {
    Layers/* false Nets/* false Instances/* true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
