# Netlist of a laid-out design

set platform $::env(PLATFORM_DIR)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SCAN_DEF)

# Write the connections only
write_verilog $::env(SCAN_NETLIST)
